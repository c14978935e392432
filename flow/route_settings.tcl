# Settings shared by the routing stage and the ECO stage

# Threads of both stages, pinned, since another count gives another route.
# Even at this count the detailed router does not repeat its result: from
# tree databases with equal figures its first iteration left 38,848, 38,869
# and 38,556 markers in three builds (run 23), so every routed layout is its
# build's own. The router (peak 38.7 GB at 12 threads in run 11, 32.8 GB at
# 8 in run 9) is most of both stages' time, and nothing of similar size runs
# beside it.
set_thread_count 12

# Keep signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry only the supply straps. The tree was built on an M5 wire
# model; with clock nets free to use M2 and M3, hold at FF on the global
# routes was -42.3 ps before repair, against -15.6 ps with clocks on M4 to
# M7 (run 7).
set_routing_layers -signal M2-M7 -clock M4-M7

# The router stops after its iteration numbered route_iterations, counted
# from 0, or earlier once no marker is left. Run 8 stopped after the third
# iteration at 16,135 markers; on the same global routes the later
# iterations left 7,281, 5,488 and 4,592 (run 9).
set route_iterations 20
