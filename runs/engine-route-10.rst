engine-route-10: detailed routing of engine-route-9, stopped with the session
============================================================================

``make engine-route ENGINE_CORES=11`` on the global route of engine-route-9,
from 01:04 to the end of the session; eleven threads, 29.1 GB at the peak.
The router did not finish, so this layout has no final database, GDS, views
or sign-off run. Violations after each iteration, with the iteration's wall
time:

============ ============ ======== =========== ============ ========
iteration    violations   wall     iteration   violations   wall
============ ============ ======== =========== ============ ========
0            43,346       9 min    10          372          6 min
1            14,447       11 min   11          246          5 min
2            14,014       10 min   12          202          7 min
3            4,115        9 min    13          195          7 min
4            2,211        5 min    14          179          7 min
5            1,337        3 min    15          176          13 min
6            1,015        3 min    16          193          7 min
7            794          2 min    17          154          10 min
8            693          2 min
9            636          4 min
============ ============ ======== =========== ============ ========

From the ninth iteration the router's CPU time equals its wall time, so one
region holds it back. The router's reports put 440 of the 473 markers of
iteration 10 and 139 of the 179 of iteration 15 in one patch of the middle,
x = 60 to 80 um and y = 40 to 60 um, mostly on M2 (end-of-line keep-out,
shorts, spacing). That patch lies west of the east context column, where the
banks' read data enters, and holds 1,292 cells at 56% (165 ``OA33x2``, the
beam compare and merge logic: ``stage8_beam``, ``stage6_nearer``,
``stage7_nearer``). Global routing showed no overflow there (M2 47.8% and M3
58.4% over the engine). The context banks' former spacing markers are not
among the markers.

engine-route-8 went from 43,399 through 187 at the thirteenth iteration to
six markers in 4 h 14 min at eight threads; this run was at 154 after the
seventeenth, 2 h 10 min in. The cause to take up before the next run is the
pin density of that patch, judged at placement and global routing: a
density screen or cell padding over the beam logic, or routability-driven
global placement.
