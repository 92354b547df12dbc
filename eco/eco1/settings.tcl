# Release 1.1 ECO settings

# New registers share a clock or reset leaf only below the cells' fanout limit
set eco_patch(max_fanout) 8

# Moves of each new cell to the mean of its neighbours before legalization
set eco_patch(spread_passes) 10

# A released net feeds new loads farther than this from its driver through a tap buffer (um)
set eco_patch(tap_distance) 50.0

# New cells move off the released wires within this window (um, rows) around
# their legal sites; a unit of wire weight counts as this distance (um)
set eco_patch(site_window_x) 20.0
set eco_patch(site_window_rows) 4
set eco_patch(site_weight_um) 8.0
