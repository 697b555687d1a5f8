# Revision B's layout takes flow/settings.mk with these assignments in place of its own
# (scripts/merge_settings.py writes the merged file into revision B's build folder).
#
# Revision B's engine, with the octet limit, does not fit the engine region of revision A's floorplan:
# at the placement of runs/r21 the table row was 86.8% full, and the route ended with 73,320 violations,
# most of them in the table row between the tables. C2 and C3, the channels beside the table row that
# the engine region shares, are each 27.6 um taller here (four steps of the 6.9 um grid), taken from the
# write channels C1 and C4; the rows between move with them, and the outline and every pin stay as in
# revision A. With five steps, C1 and C4 were too low for the write buses that run along them, and
# the route ended with 2,561 violations (run record r23). With four steps and the request units'
# storage words behind clock gates of their own (revision B's RTL patch), the detailed-route stage
# ended with 7 (run record r24).
CHANNEL_HEIGHTS = 0 73.3 121.6 121.6 73.3 35.6
# revision A's screens, each moved with the rows beside it
PLACE_SCREENS = 780 953 1120 1074.66 30 150 463.06 600 536.46 30 150 952.96 600 1074.66 30 150 1491.16 600 1612.86 30 150 2029.36 600 2102.76 30 1380 912.4 1599.88 1115 35
