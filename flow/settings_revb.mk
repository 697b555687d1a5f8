# Revision B's layout takes flow/settings.mk with these assignments in place of its own
# (scripts/merge_settings.py writes the merged file into revision B's build folder).
#
# Revision B's engine, with the octet limit, does not fit the engine region of revision A's floorplan:
# at the placement of runs/r21 the table row was 86.8% full, and the route ended with 73,320 violations,
# most of them in the table row between the tables. C2 and C3, the channels beside the table row that
# the engine region shares, are each 34.5 um taller here (five steps of the 6.9 um grid), taken from the
# write channels C1 and C4, which are 30% full; the rows between move with them, and the outline and
# every pin stay as in revision A. On the same placement draw the table row came to 77.0% at placement
# and the detailed-route stage to 2,561 violations in place of 78,646 (run record r23).
CHANNEL_HEIGHTS = 0 66.4 128.5 128.5 66.4 35.6
# revision A's screens, each moved with the rows beside it
PLACE_SCREENS = 780 946.1 1120 1074.66 30 150 463.06 600 529.56 30 150 946.06 600 1074.66 30 150 1491.16 600 1619.76 30 150 2036.26 600 2102.76 30 1380 905.5 1599.88 1115 35
