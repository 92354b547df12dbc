# Release 1.1 ECO settings

# New registers share a clock or reset leaf only below the cells' fanout limit
set eco_patch(max_fanout) 8

# Moves of each new cell to the mean of its neighbours before legalization
set eco_patch(spread_passes) 10

# A released net feeds new loads farther than this from its driver through a tap buffer (um)
set eco_patch(tap_distance) 50.0
