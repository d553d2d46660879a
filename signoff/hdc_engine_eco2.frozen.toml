# HDC engine release 1.2 cells that the ECO changes
# Written by flow/lib/spare_changes.py from the ECO's final layout against release 1.1's. Fill cells
# are not compared by the frozen check, so they are not listed.

[frozen]
except = [
    # Spare groups, whose flops and clock gates the clock tree check counts as sinks
    "spare_*",
]
