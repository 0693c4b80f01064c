# Written by scripts/spare_change_plan.py from eco/status_clipped/logic.txt.
spare_019_00
spare_019_14
spare_019_08
spare_019_03
spare_017_05
spare_019_12
spare_019_tie07
