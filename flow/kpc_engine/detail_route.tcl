# Detailed routing took 52 and 77 minutes for its first two passes on eight threads (the top's first route).
set route_threads 14
# The router's own schedule reworks every net of the die in its second and third passes (78 and 64 min on the fifth
# tree, from 11,346 markers to 1,582 and 1,252, runs 015). Here the first pass is the router's own, and the passes
# after it rework only the nets at or near markers. On the present flow's tree they took the markers from 11,978 to
# 546 and 63 in 69 and 30 min, and to none in 7 passes: 33.5 CPU hours in all against 42.8, and 3 h 49 min against
# 4 h 24 min, of which the first pass shared the machine for 20 min (runs 018). Passes that find no marker end at once.
set route_passes {
  {7 0 3 8 0 8 0.95 1 1}
  {7 -2 3 8 32 8 0.95 0 0}
  {7 -5 3 8 32 8 0.95 0 0}
  {7 0 8 8 32 8 0.95 2 0}
  {7 -1 8 8 32 8 0.95 2 0}
  {7 -3 8 16 32 8 0.95 2 0}
  {7 -4 8 16 32 8 0.95 2 0}
  {7 -6 8 16 32 8 0.95 2 0}
  {7 0 8 32 64 8 0.95 0 0}
  {7 -2 8 32 64 8 0.95 0 0}
  {7 -5 8 32 64 8 0.95 0 0}
}
