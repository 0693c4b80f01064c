design = "design.json"

# The flow's build folder, which 'make signoff' passes on.
[vars]
build = "build/echo_canceller"

# POWER
# Typical corner, functional mode, the testbench's sustained workload. The
# limit is 160 mW, and the goal is release 3.1's recovery target
# (specification, Recovery: release 3.1, Targets).
[[goal]]
figure = "power_mw"
max = 150.2

# Feed points where the chip's TopMetal2 straps, 100 um apart both ways,
# cross the block's TopMetal1 straps. Regenerate them from the final DEF with
# scripts/ir_sources.py after any change of the outline or the grid.
[power]
sources.VDD = [["TopMetal1", 42.300, 25.000], ["TopMetal1", 42.300, 125.000], ["TopMetal1", 42.300, 225.000], ["TopMetal1", 42.300, 325.000], ["TopMetal1", 42.300, 425.000], ["TopMetal1", 42.300, 525.000], ["TopMetal1", 42.300, 625.000], ["TopMetal1", 42.300, 725.000], ["TopMetal1", 142.300, 25.000], ["TopMetal1", 142.300, 125.000], ["TopMetal1", 142.300, 225.000], ["TopMetal1", 142.300, 325.000], ["TopMetal1", 142.300, 425.000], ["TopMetal1", 142.300, 525.000], ["TopMetal1", 142.300, 625.000], ["TopMetal1", 142.300, 725.000], ["TopMetal1", 242.300, 25.000], ["TopMetal1", 242.300, 125.000], ["TopMetal1", 242.300, 225.000], ["TopMetal1", 242.300, 325.000], ["TopMetal1", 242.300, 425.000], ["TopMetal1", 242.300, 525.000], ["TopMetal1", 242.300, 625.000], ["TopMetal1", 242.300, 725.000], ["TopMetal1", 342.300, 25.000], ["TopMetal1", 342.300, 125.000], ["TopMetal1", 342.300, 225.000], ["TopMetal1", 342.300, 325.000], ["TopMetal1", 342.300, 425.000], ["TopMetal1", 342.300, 525.000], ["TopMetal1", 342.300, 625.000], ["TopMetal1", 342.300, 725.000], ["TopMetal1", 442.300, 25.000], ["TopMetal1", 442.300, 125.000], ["TopMetal1", 442.300, 225.000], ["TopMetal1", 442.300, 325.000], ["TopMetal1", 442.300, 425.000], ["TopMetal1", 442.300, 525.000], ["TopMetal1", 442.300, 625.000], ["TopMetal1", 442.300, 725.000], ["TopMetal1", 542.300, 25.000], ["TopMetal1", 542.300, 125.000], ["TopMetal1", 542.300, 225.000], ["TopMetal1", 542.300, 325.000], ["TopMetal1", 542.300, 425.000], ["TopMetal1", 542.300, 525.000], ["TopMetal1", 542.300, 625.000], ["TopMetal1", 542.300, 725.000], ["TopMetal1", 642.300, 25.000], ["TopMetal1", 642.300, 125.000], ["TopMetal1", 642.300, 225.000], ["TopMetal1", 642.300, 325.000], ["TopMetal1", 642.300, 425.000], ["TopMetal1", 642.300, 525.000], ["TopMetal1", 642.300, 625.000], ["TopMetal1", 642.300, 725.000], ["TopMetal1", 742.300, 25.000], ["TopMetal1", 742.300, 125.000], ["TopMetal1", 742.300, 225.000], ["TopMetal1", 742.300, 325.000], ["TopMetal1", 742.300, 425.000], ["TopMetal1", 742.300, 525.000], ["TopMetal1", 742.300, 625.000], ["TopMetal1", 742.300, 725.000], ["TopMetal1", 842.300, 25.000], ["TopMetal1", 842.300, 125.000], ["TopMetal1", 842.300, 225.000], ["TopMetal1", 842.300, 325.000], ["TopMetal1", 842.300, 425.000], ["TopMetal1", 842.300, 525.000], ["TopMetal1", 842.300, 625.000], ["TopMetal1", 842.300, 725.000], ["TopMetal1", 942.300, 25.000], ["TopMetal1", 942.300, 125.000], ["TopMetal1", 942.300, 225.000], ["TopMetal1", 942.300, 325.000], ["TopMetal1", 942.300, 425.000], ["TopMetal1", 942.300, 525.000], ["TopMetal1", 942.300, 625.000], ["TopMetal1", 942.300, 725.000], ["TopMetal1", 1042.300, 25.000], ["TopMetal1", 1042.300, 125.000], ["TopMetal1", 1042.300, 225.000], ["TopMetal1", 1042.300, 325.000], ["TopMetal1", 1042.300, 425.000], ["TopMetal1", 1042.300, 525.000], ["TopMetal1", 1042.300, 625.000], ["TopMetal1", 1042.300, 725.000], ["TopMetal1", 1142.300, 25.000], ["TopMetal1", 1142.300, 125.000], ["TopMetal1", 1142.300, 225.000], ["TopMetal1", 1142.300, 325.000], ["TopMetal1", 1142.300, 425.000], ["TopMetal1", 1142.300, 525.000], ["TopMetal1", 1142.300, 625.000], ["TopMetal1", 1142.300, 725.000], ["TopMetal1", 1242.300, 25.000], ["TopMetal1", 1242.300, 125.000], ["TopMetal1", 1242.300, 225.000], ["TopMetal1", 1242.300, 325.000], ["TopMetal1", 1242.300, 425.000], ["TopMetal1", 1242.300, 525.000], ["TopMetal1", 1242.300, 625.000], ["TopMetal1", 1242.300, 725.000], ["TopMetal1", 1342.300, 25.000], ["TopMetal1", 1342.300, 125.000], ["TopMetal1", 1342.300, 225.000], ["TopMetal1", 1342.300, 325.000], ["TopMetal1", 1342.300, 425.000], ["TopMetal1", 1342.300, 525.000], ["TopMetal1", 1342.300, 625.000], ["TopMetal1", 1342.300, 725.000], ["TopMetal1", 1442.300, 25.000], ["TopMetal1", 1442.300, 125.000], ["TopMetal1", 1442.300, 225.000], ["TopMetal1", 1442.300, 325.000], ["TopMetal1", 1442.300, 425.000], ["TopMetal1", 1442.300, 525.000], ["TopMetal1", 1442.300, 625.000], ["TopMetal1", 1442.300, 725.000], ["TopMetal1", 1542.300, 25.000], ["TopMetal1", 1542.300, 125.000], ["TopMetal1", 1542.300, 225.000], ["TopMetal1", 1542.300, 325.000], ["TopMetal1", 1542.300, 425.000], ["TopMetal1", 1542.300, 525.000], ["TopMetal1", 1542.300, 625.000], ["TopMetal1", 1542.300, 725.000], ["TopMetal1", 1642.300, 25.000], ["TopMetal1", 1642.300, 125.000], ["TopMetal1", 1642.300, 225.000], ["TopMetal1", 1642.300, 325.000], ["TopMetal1", 1642.300, 425.000], ["TopMetal1", 1642.300, 525.000], ["TopMetal1", 1642.300, 625.000], ["TopMetal1", 1642.300, 725.000], ["TopMetal1", 1742.300, 25.000], ["TopMetal1", 1742.300, 125.000], ["TopMetal1", 1742.300, 225.000], ["TopMetal1", 1742.300, 325.000], ["TopMetal1", 1742.300, 425.000], ["TopMetal1", 1742.300, 525.000], ["TopMetal1", 1742.300, 625.000], ["TopMetal1", 1742.300, 725.000], ["TopMetal1", 1842.300, 25.000], ["TopMetal1", 1842.300, 125.000], ["TopMetal1", 1842.300, 225.000], ["TopMetal1", 1842.300, 325.000], ["TopMetal1", 1842.300, 425.000], ["TopMetal1", 1842.300, 525.000], ["TopMetal1", 1842.300, 625.000], ["TopMetal1", 1842.300, 725.000], ["TopMetal1", 1942.300, 25.000], ["TopMetal1", 1942.300, 125.000], ["TopMetal1", 1942.300, 225.000], ["TopMetal1", 1942.300, 325.000], ["TopMetal1", 1942.300, 425.000], ["TopMetal1", 1942.300, 525.000], ["TopMetal1", 1942.300, 625.000], ["TopMetal1", 1942.300, 725.000], ["TopMetal1", 2042.300, 25.000], ["TopMetal1", 2042.300, 125.000], ["TopMetal1", 2042.300, 225.000], ["TopMetal1", 2042.300, 325.000], ["TopMetal1", 2042.300, 425.000], ["TopMetal1", 2042.300, 525.000], ["TopMetal1", 2042.300, 625.000], ["TopMetal1", 2042.300, 725.000], ["TopMetal1", 2142.300, 25.000], ["TopMetal1", 2142.300, 125.000], ["TopMetal1", 2142.300, 225.000], ["TopMetal1", 2142.300, 325.000], ["TopMetal1", 2142.300, 425.000], ["TopMetal1", 2142.300, 525.000], ["TopMetal1", 2142.300, 625.000], ["TopMetal1", 2142.300, 725.000], ["TopMetal1", 2242.300, 25.000], ["TopMetal1", 2242.300, 125.000], ["TopMetal1", 2242.300, 225.000], ["TopMetal1", 2242.300, 325.000], ["TopMetal1", 2242.300, 425.000], ["TopMetal1", 2242.300, 525.000], ["TopMetal1", 2242.300, 625.000], ["TopMetal1", 2242.300, 725.000], ["TopMetal1", 2342.300, 25.000], ["TopMetal1", 2342.300, 125.000], ["TopMetal1", 2342.300, 225.000], ["TopMetal1", 2342.300, 325.000], ["TopMetal1", 2342.300, 425.000], ["TopMetal1", 2342.300, 525.000], ["TopMetal1", 2342.300, 625.000], ["TopMetal1", 2342.300, 725.000], ["TopMetal1", 2442.300, 25.000], ["TopMetal1", 2442.300, 125.000], ["TopMetal1", 2442.300, 225.000], ["TopMetal1", 2442.300, 325.000], ["TopMetal1", 2442.300, 425.000], ["TopMetal1", 2442.300, 525.000], ["TopMetal1", 2442.300, 625.000], ["TopMetal1", 2442.300, 725.000], ["TopMetal1", 2542.300, 25.000], ["TopMetal1", 2542.300, 125.000], ["TopMetal1", 2542.300, 225.000], ["TopMetal1", 2542.300, 325.000], ["TopMetal1", 2542.300, 425.000], ["TopMetal1", 2542.300, 525.000], ["TopMetal1", 2542.300, 625.000], ["TopMetal1", 2542.300, 725.000], ["TopMetal1", 2642.300, 25.000], ["TopMetal1", 2642.300, 125.000], ["TopMetal1", 2642.300, 225.000], ["TopMetal1", 2642.300, 325.000], ["TopMetal1", 2642.300, 425.000], ["TopMetal1", 2642.300, 525.000], ["TopMetal1", 2642.300, 625.000], ["TopMetal1", 2642.300, 725.000], ["TopMetal1", 2742.300, 25.000], ["TopMetal1", 2742.300, 125.000], ["TopMetal1", 2742.300, 225.000], ["TopMetal1", 2742.300, 325.000], ["TopMetal1", 2742.300, 425.000], ["TopMetal1", 2742.300, 525.000], ["TopMetal1", 2742.300, 625.000], ["TopMetal1", 2742.300, 725.000], ["TopMetal1", 2842.300, 25.000], ["TopMetal1", 2842.300, 125.000], ["TopMetal1", 2842.300, 225.000], ["TopMetal1", 2842.300, 325.000], ["TopMetal1", 2842.300, 425.000], ["TopMetal1", 2842.300, 525.000], ["TopMetal1", 2842.300, 625.000], ["TopMetal1", 2842.300, 725.000], ["TopMetal1", 2942.300, 25.000], ["TopMetal1", 2942.300, 125.000], ["TopMetal1", 2942.300, 225.000], ["TopMetal1", 2942.300, 325.000], ["TopMetal1", 2942.300, 425.000], ["TopMetal1", 2942.300, 525.000], ["TopMetal1", 2942.300, 625.000], ["TopMetal1", 2942.300, 725.000], ["TopMetal1", 3042.300, 25.000], ["TopMetal1", 3042.300, 125.000], ["TopMetal1", 3042.300, 225.000], ["TopMetal1", 3042.300, 325.000], ["TopMetal1", 3042.300, 425.000], ["TopMetal1", 3042.300, 525.000], ["TopMetal1", 3042.300, 625.000], ["TopMetal1", 3042.300, 725.000], ["TopMetal1", 3142.300, 25.000], ["TopMetal1", 3142.300, 125.000], ["TopMetal1", 3142.300, 225.000], ["TopMetal1", 3142.300, 325.000], ["TopMetal1", 3142.300, 425.000], ["TopMetal1", 3142.300, 525.000], ["TopMetal1", 3142.300, 625.000], ["TopMetal1", 3142.300, 725.000], ["TopMetal1", 3242.300, 25.000], ["TopMetal1", 3242.300, 125.000], ["TopMetal1", 3242.300, 225.000], ["TopMetal1", 3242.300, 325.000], ["TopMetal1", 3242.300, 425.000], ["TopMetal1", 3242.300, 525.000], ["TopMetal1", 3242.300, 625.000], ["TopMetal1", 3242.300, 725.000], ["TopMetal1", 3342.300, 25.000], ["TopMetal1", 3342.300, 125.000], ["TopMetal1", 3342.300, 225.000], ["TopMetal1", 3342.300, 325.000], ["TopMetal1", 3342.300, 425.000], ["TopMetal1", 3342.300, 525.000], ["TopMetal1", 3342.300, 625.000], ["TopMetal1", 3342.300, 725.000], ["TopMetal1", 3442.300, 25.000], ["TopMetal1", 3442.300, 125.000], ["TopMetal1", 3442.300, 225.000], ["TopMetal1", 3442.300, 325.000], ["TopMetal1", 3442.300, 425.000], ["TopMetal1", 3442.300, 525.000], ["TopMetal1", 3442.300, 625.000], ["TopMetal1", 3442.300, 725.000], ["TopMetal1", 3542.300, 25.000], ["TopMetal1", 3542.300, 125.000], ["TopMetal1", 3542.300, 225.000], ["TopMetal1", 3542.300, 325.000], ["TopMetal1", 3542.300, 425.000], ["TopMetal1", 3542.300, 525.000], ["TopMetal1", 3542.300, 625.000], ["TopMetal1", 3542.300, 725.000], ["TopMetal1", 3642.300, 25.000], ["TopMetal1", 3642.300, 125.000], ["TopMetal1", 3642.300, 225.000], ["TopMetal1", 3642.300, 325.000], ["TopMetal1", 3642.300, 425.000], ["TopMetal1", 3642.300, 525.000], ["TopMetal1", 3642.300, 625.000], ["TopMetal1", 3642.300, 725.000], ["TopMetal1", 3742.300, 25.000], ["TopMetal1", 3742.300, 125.000], ["TopMetal1", 3742.300, 225.000], ["TopMetal1", 3742.300, 325.000], ["TopMetal1", 3742.300, 425.000], ["TopMetal1", 3742.300, 525.000], ["TopMetal1", 3742.300, 625.000], ["TopMetal1", 3742.300, 725.000], ["TopMetal1", 3842.300, 25.000], ["TopMetal1", 3842.300, 125.000], ["TopMetal1", 3842.300, 225.000], ["TopMetal1", 3842.300, 325.000], ["TopMetal1", 3842.300, 425.000], ["TopMetal1", 3842.300, 525.000], ["TopMetal1", 3842.300, 625.000], ["TopMetal1", 3842.300, 725.000]]
sources.VSS = [["TopMetal1", 17.300, 75.000], ["TopMetal1", 17.300, 175.000], ["TopMetal1", 17.300, 275.000], ["TopMetal1", 17.300, 375.000], ["TopMetal1", 17.300, 475.000], ["TopMetal1", 17.300, 575.000], ["TopMetal1", 17.300, 675.000], ["TopMetal1", 17.300, 775.000], ["TopMetal1", 117.300, 75.000], ["TopMetal1", 117.300, 175.000], ["TopMetal1", 117.300, 275.000], ["TopMetal1", 117.300, 375.000], ["TopMetal1", 117.300, 475.000], ["TopMetal1", 117.300, 575.000], ["TopMetal1", 117.300, 675.000], ["TopMetal1", 117.300, 775.000], ["TopMetal1", 217.300, 75.000], ["TopMetal1", 217.300, 175.000], ["TopMetal1", 217.300, 275.000], ["TopMetal1", 217.300, 375.000], ["TopMetal1", 217.300, 475.000], ["TopMetal1", 217.300, 575.000], ["TopMetal1", 217.300, 675.000], ["TopMetal1", 217.300, 775.000], ["TopMetal1", 317.300, 75.000], ["TopMetal1", 317.300, 175.000], ["TopMetal1", 317.300, 275.000], ["TopMetal1", 317.300, 375.000], ["TopMetal1", 317.300, 475.000], ["TopMetal1", 317.300, 575.000], ["TopMetal1", 317.300, 675.000], ["TopMetal1", 317.300, 775.000], ["TopMetal1", 417.300, 75.000], ["TopMetal1", 417.300, 175.000], ["TopMetal1", 417.300, 275.000], ["TopMetal1", 417.300, 375.000], ["TopMetal1", 417.300, 475.000], ["TopMetal1", 417.300, 575.000], ["TopMetal1", 417.300, 675.000], ["TopMetal1", 417.300, 775.000], ["TopMetal1", 517.300, 75.000], ["TopMetal1", 517.300, 175.000], ["TopMetal1", 517.300, 275.000], ["TopMetal1", 517.300, 375.000], ["TopMetal1", 517.300, 475.000], ["TopMetal1", 517.300, 575.000], ["TopMetal1", 517.300, 675.000], ["TopMetal1", 517.300, 775.000], ["TopMetal1", 617.300, 75.000], ["TopMetal1", 617.300, 175.000], ["TopMetal1", 617.300, 275.000], ["TopMetal1", 617.300, 375.000], ["TopMetal1", 617.300, 475.000], ["TopMetal1", 617.300, 575.000], ["TopMetal1", 617.300, 675.000], ["TopMetal1", 617.300, 775.000], ["TopMetal1", 717.300, 75.000], ["TopMetal1", 717.300, 175.000], ["TopMetal1", 717.300, 275.000], ["TopMetal1", 717.300, 375.000], ["TopMetal1", 717.300, 475.000], ["TopMetal1", 717.300, 575.000], ["TopMetal1", 717.300, 675.000], ["TopMetal1", 717.300, 775.000], ["TopMetal1", 817.300, 75.000], ["TopMetal1", 817.300, 175.000], ["TopMetal1", 817.300, 275.000], ["TopMetal1", 817.300, 375.000], ["TopMetal1", 817.300, 475.000], ["TopMetal1", 817.300, 575.000], ["TopMetal1", 817.300, 675.000], ["TopMetal1", 817.300, 775.000], ["TopMetal1", 917.300, 75.000], ["TopMetal1", 917.300, 175.000], ["TopMetal1", 917.300, 275.000], ["TopMetal1", 917.300, 375.000], ["TopMetal1", 917.300, 475.000], ["TopMetal1", 917.300, 575.000], ["TopMetal1", 917.300, 675.000], ["TopMetal1", 917.300, 775.000], ["TopMetal1", 1017.300, 75.000], ["TopMetal1", 1017.300, 175.000], ["TopMetal1", 1017.300, 275.000], ["TopMetal1", 1017.300, 375.000], ["TopMetal1", 1017.300, 475.000], ["TopMetal1", 1017.300, 575.000], ["TopMetal1", 1017.300, 675.000], ["TopMetal1", 1017.300, 775.000], ["TopMetal1", 1117.300, 75.000], ["TopMetal1", 1117.300, 175.000], ["TopMetal1", 1117.300, 275.000], ["TopMetal1", 1117.300, 375.000], ["TopMetal1", 1117.300, 475.000], ["TopMetal1", 1117.300, 575.000], ["TopMetal1", 1117.300, 675.000], ["TopMetal1", 1117.300, 775.000], ["TopMetal1", 1217.300, 75.000], ["TopMetal1", 1217.300, 175.000], ["TopMetal1", 1217.300, 275.000], ["TopMetal1", 1217.300, 375.000], ["TopMetal1", 1217.300, 475.000], ["TopMetal1", 1217.300, 575.000], ["TopMetal1", 1217.300, 675.000], ["TopMetal1", 1217.300, 775.000], ["TopMetal1", 1317.300, 75.000], ["TopMetal1", 1317.300, 175.000], ["TopMetal1", 1317.300, 275.000], ["TopMetal1", 1317.300, 375.000], ["TopMetal1", 1317.300, 475.000], ["TopMetal1", 1317.300, 575.000], ["TopMetal1", 1317.300, 675.000], ["TopMetal1", 1317.300, 775.000], ["TopMetal1", 1417.300, 75.000], ["TopMetal1", 1417.300, 175.000], ["TopMetal1", 1417.300, 275.000], ["TopMetal1", 1417.300, 375.000], ["TopMetal1", 1417.300, 475.000], ["TopMetal1", 1417.300, 575.000], ["TopMetal1", 1417.300, 675.000], ["TopMetal1", 1417.300, 775.000], ["TopMetal1", 1517.300, 75.000], ["TopMetal1", 1517.300, 175.000], ["TopMetal1", 1517.300, 275.000], ["TopMetal1", 1517.300, 375.000], ["TopMetal1", 1517.300, 475.000], ["TopMetal1", 1517.300, 575.000], ["TopMetal1", 1517.300, 675.000], ["TopMetal1", 1517.300, 775.000], ["TopMetal1", 1617.300, 75.000], ["TopMetal1", 1617.300, 175.000], ["TopMetal1", 1617.300, 275.000], ["TopMetal1", 1617.300, 375.000], ["TopMetal1", 1617.300, 475.000], ["TopMetal1", 1617.300, 575.000], ["TopMetal1", 1617.300, 675.000], ["TopMetal1", 1617.300, 775.000], ["TopMetal1", 1717.300, 75.000], ["TopMetal1", 1717.300, 175.000], ["TopMetal1", 1717.300, 275.000], ["TopMetal1", 1717.300, 375.000], ["TopMetal1", 1717.300, 475.000], ["TopMetal1", 1717.300, 575.000], ["TopMetal1", 1717.300, 675.000], ["TopMetal1", 1717.300, 775.000], ["TopMetal1", 1817.300, 75.000], ["TopMetal1", 1817.300, 175.000], ["TopMetal1", 1817.300, 275.000], ["TopMetal1", 1817.300, 375.000], ["TopMetal1", 1817.300, 475.000], ["TopMetal1", 1817.300, 575.000], ["TopMetal1", 1817.300, 675.000], ["TopMetal1", 1817.300, 775.000], ["TopMetal1", 1917.300, 75.000], ["TopMetal1", 1917.300, 175.000], ["TopMetal1", 1917.300, 275.000], ["TopMetal1", 1917.300, 375.000], ["TopMetal1", 1917.300, 475.000], ["TopMetal1", 1917.300, 575.000], ["TopMetal1", 1917.300, 675.000], ["TopMetal1", 1917.300, 775.000], ["TopMetal1", 2017.300, 75.000], ["TopMetal1", 2017.300, 175.000], ["TopMetal1", 2017.300, 275.000], ["TopMetal1", 2017.300, 375.000], ["TopMetal1", 2017.300, 475.000], ["TopMetal1", 2017.300, 575.000], ["TopMetal1", 2017.300, 675.000], ["TopMetal1", 2017.300, 775.000], ["TopMetal1", 2117.300, 75.000], ["TopMetal1", 2117.300, 175.000], ["TopMetal1", 2117.300, 275.000], ["TopMetal1", 2117.300, 375.000], ["TopMetal1", 2117.300, 475.000], ["TopMetal1", 2117.300, 575.000], ["TopMetal1", 2117.300, 675.000], ["TopMetal1", 2117.300, 775.000], ["TopMetal1", 2217.300, 75.000], ["TopMetal1", 2217.300, 175.000], ["TopMetal1", 2217.300, 275.000], ["TopMetal1", 2217.300, 375.000], ["TopMetal1", 2217.300, 475.000], ["TopMetal1", 2217.300, 575.000], ["TopMetal1", 2217.300, 675.000], ["TopMetal1", 2217.300, 775.000], ["TopMetal1", 2317.300, 75.000], ["TopMetal1", 2317.300, 175.000], ["TopMetal1", 2317.300, 275.000], ["TopMetal1", 2317.300, 375.000], ["TopMetal1", 2317.300, 475.000], ["TopMetal1", 2317.300, 575.000], ["TopMetal1", 2317.300, 675.000], ["TopMetal1", 2317.300, 775.000], ["TopMetal1", 2417.300, 75.000], ["TopMetal1", 2417.300, 175.000], ["TopMetal1", 2417.300, 275.000], ["TopMetal1", 2417.300, 375.000], ["TopMetal1", 2417.300, 475.000], ["TopMetal1", 2417.300, 575.000], ["TopMetal1", 2417.300, 675.000], ["TopMetal1", 2417.300, 775.000], ["TopMetal1", 2517.300, 75.000], ["TopMetal1", 2517.300, 175.000], ["TopMetal1", 2517.300, 275.000], ["TopMetal1", 2517.300, 375.000], ["TopMetal1", 2517.300, 475.000], ["TopMetal1", 2517.300, 575.000], ["TopMetal1", 2517.300, 675.000], ["TopMetal1", 2517.300, 775.000], ["TopMetal1", 2617.300, 75.000], ["TopMetal1", 2617.300, 175.000], ["TopMetal1", 2617.300, 275.000], ["TopMetal1", 2617.300, 375.000], ["TopMetal1", 2617.300, 475.000], ["TopMetal1", 2617.300, 575.000], ["TopMetal1", 2617.300, 675.000], ["TopMetal1", 2617.300, 775.000], ["TopMetal1", 2717.300, 75.000], ["TopMetal1", 2717.300, 175.000], ["TopMetal1", 2717.300, 275.000], ["TopMetal1", 2717.300, 375.000], ["TopMetal1", 2717.300, 475.000], ["TopMetal1", 2717.300, 575.000], ["TopMetal1", 2717.300, 675.000], ["TopMetal1", 2717.300, 775.000], ["TopMetal1", 2817.300, 75.000], ["TopMetal1", 2817.300, 175.000], ["TopMetal1", 2817.300, 275.000], ["TopMetal1", 2817.300, 375.000], ["TopMetal1", 2817.300, 475.000], ["TopMetal1", 2817.300, 575.000], ["TopMetal1", 2817.300, 675.000], ["TopMetal1", 2817.300, 775.000], ["TopMetal1", 2917.300, 75.000], ["TopMetal1", 2917.300, 175.000], ["TopMetal1", 2917.300, 275.000], ["TopMetal1", 2917.300, 375.000], ["TopMetal1", 2917.300, 475.000], ["TopMetal1", 2917.300, 575.000], ["TopMetal1", 2917.300, 675.000], ["TopMetal1", 2917.300, 775.000], ["TopMetal1", 3017.300, 75.000], ["TopMetal1", 3017.300, 175.000], ["TopMetal1", 3017.300, 275.000], ["TopMetal1", 3017.300, 375.000], ["TopMetal1", 3017.300, 475.000], ["TopMetal1", 3017.300, 575.000], ["TopMetal1", 3017.300, 675.000], ["TopMetal1", 3017.300, 775.000], ["TopMetal1", 3117.300, 75.000], ["TopMetal1", 3117.300, 175.000], ["TopMetal1", 3117.300, 275.000], ["TopMetal1", 3117.300, 375.000], ["TopMetal1", 3117.300, 475.000], ["TopMetal1", 3117.300, 575.000], ["TopMetal1", 3117.300, 675.000], ["TopMetal1", 3117.300, 775.000], ["TopMetal1", 3217.300, 75.000], ["TopMetal1", 3217.300, 175.000], ["TopMetal1", 3217.300, 275.000], ["TopMetal1", 3217.300, 375.000], ["TopMetal1", 3217.300, 475.000], ["TopMetal1", 3217.300, 575.000], ["TopMetal1", 3217.300, 675.000], ["TopMetal1", 3217.300, 775.000], ["TopMetal1", 3317.300, 75.000], ["TopMetal1", 3317.300, 175.000], ["TopMetal1", 3317.300, 275.000], ["TopMetal1", 3317.300, 375.000], ["TopMetal1", 3317.300, 475.000], ["TopMetal1", 3317.300, 575.000], ["TopMetal1", 3317.300, 675.000], ["TopMetal1", 3317.300, 775.000], ["TopMetal1", 3417.300, 75.000], ["TopMetal1", 3417.300, 175.000], ["TopMetal1", 3417.300, 275.000], ["TopMetal1", 3417.300, 375.000], ["TopMetal1", 3417.300, 475.000], ["TopMetal1", 3417.300, 575.000], ["TopMetal1", 3417.300, 675.000], ["TopMetal1", 3417.300, 775.000], ["TopMetal1", 3517.300, 75.000], ["TopMetal1", 3517.300, 175.000], ["TopMetal1", 3517.300, 275.000], ["TopMetal1", 3517.300, 375.000], ["TopMetal1", 3517.300, 475.000], ["TopMetal1", 3517.300, 575.000], ["TopMetal1", 3517.300, 675.000], ["TopMetal1", 3517.300, 775.000], ["TopMetal1", 3617.300, 75.000], ["TopMetal1", 3617.300, 175.000], ["TopMetal1", 3617.300, 275.000], ["TopMetal1", 3617.300, 375.000], ["TopMetal1", 3617.300, 475.000], ["TopMetal1", 3617.300, 575.000], ["TopMetal1", 3617.300, 675.000], ["TopMetal1", 3617.300, 775.000], ["TopMetal1", 3717.300, 75.000], ["TopMetal1", 3717.300, 175.000], ["TopMetal1", 3717.300, 275.000], ["TopMetal1", 3717.300, 375.000], ["TopMetal1", 3717.300, 475.000], ["TopMetal1", 3717.300, 575.000], ["TopMetal1", 3717.300, 675.000], ["TopMetal1", 3717.300, 775.000], ["TopMetal1", 3817.300, 75.000], ["TopMetal1", 3817.300, 175.000], ["TopMetal1", 3817.300, 275.000], ["TopMetal1", 3817.300, 375.000], ["TopMetal1", 3817.300, 475.000], ["TopMetal1", 3817.300, 575.000], ["TopMetal1", 3817.300, 675.000], ["TopMetal1", 3817.300, 775.000]]
