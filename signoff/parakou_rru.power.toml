# Written by flow/power.tcl: the west and east ends of each met5 strap that
# spans the die, where the top level feeds the grid.
[power]
sources.VDD = [
    ["met5", 1.0, 1311.04],
    ["met5", 4001.0, 1311.04],
    ["met5", 1.0, 1256.64],
    ["met5", 4001.0, 1256.64],
    ["met5", 1.0, 1202.24],
    ["met5", 4001.0, 1202.24],
    ["met5", 1.0, 1147.84],
    ["met5", 4001.0, 1147.84],
    ["met5", 1.0, 1093.44],
    ["met5", 4001.0, 1093.44],
    ["met5", 1.0, 1039.04],
    ["met5", 4001.0, 1039.04],
    ["met5", 1.0, 984.64],
    ["met5", 4001.0, 984.64],
    ["met5", 1.0, 930.24],
    ["met5", 4001.0, 930.24],
    ["met5", 1.0, 875.84],
    ["met5", 4001.0, 875.84],
    ["met5", 1.0, 821.44],
    ["met5", 4001.0, 821.44],
    ["met5", 1.0, 767.04],
    ["met5", 4001.0, 767.04],
    ["met5", 1.0, 712.64],
    ["met5", 4001.0, 712.64],
    ["met5", 1.0, 658.24],
    ["met5", 4001.0, 658.24],
    ["met5", 1.0, 603.84],
    ["met5", 4001.0, 603.84],
    ["met5", 1.0, 549.44],
    ["met5", 4001.0, 549.44],
    ["met5", 1.0, 495.04],
    ["met5", 4001.0, 495.04],
    ["met5", 1.0, 440.64],
    ["met5", 4001.0, 440.64],
    ["met5", 1.0, 386.24],
    ["met5", 4001.0, 386.24],
    ["met5", 1.0, 331.84],
    ["met5", 4001.0, 331.84],
    ["met5", 1.0, 277.44],
    ["met5", 4001.0, 277.44],
    ["met5", 1.0, 223.04],
    ["met5", 4001.0, 223.04],
    ["met5", 1.0, 168.64],
    ["met5", 4001.0, 168.64],
    ["met5", 1.0, 114.24],
    ["met5", 4001.0, 114.24],
    ["met5", 1.0, 59.84],
    ["met5", 4001.0, 59.84],
]
sources.VSS = [
    ["met5", 1.0, 1283.84],
    ["met5", 4001.0, 1283.84],
    ["met5", 1.0, 1229.44],
    ["met5", 4001.0, 1229.44],
    ["met5", 1.0, 1175.04],
    ["met5", 4001.0, 1175.04],
    ["met5", 1.0, 1120.64],
    ["met5", 4001.0, 1120.64],
    ["met5", 1.0, 1066.24],
    ["met5", 4001.0, 1066.24],
    ["met5", 1.0, 1011.84],
    ["met5", 4001.0, 1011.84],
    ["met5", 1.0, 957.44],
    ["met5", 4001.0, 957.44],
    ["met5", 1.0, 903.04],
    ["met5", 4001.0, 903.04],
    ["met5", 1.0, 848.64],
    ["met5", 4001.0, 848.64],
    ["met5", 1.0, 794.24],
    ["met5", 4001.0, 794.24],
    ["met5", 1.0, 739.84],
    ["met5", 4001.0, 739.84],
    ["met5", 1.0, 685.44],
    ["met5", 4001.0, 685.44],
    ["met5", 1.0, 631.04],
    ["met5", 4001.0, 631.04],
    ["met5", 1.0, 576.64],
    ["met5", 4001.0, 576.64],
    ["met5", 1.0, 522.24],
    ["met5", 4001.0, 522.24],
    ["met5", 1.0, 467.84],
    ["met5", 4001.0, 467.84],
    ["met5", 1.0, 413.44],
    ["met5", 4001.0, 413.44],
    ["met5", 1.0, 359.04],
    ["met5", 4001.0, 359.04],
    ["met5", 1.0, 304.64],
    ["met5", 4001.0, 304.64],
    ["met5", 1.0, 250.24],
    ["met5", 4001.0, 250.24],
    ["met5", 1.0, 195.84],
    ["met5", 4001.0, 195.84],
    ["met5", 1.0, 141.44],
    ["met5", 4001.0, 141.44],
    ["met5", 1.0, 87.04],
    ["met5", 4001.0, 87.04],
    ["met5", 1.0, 32.64],
    ["met5", 4001.0, 32.64],
]
