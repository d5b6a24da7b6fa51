top-place-1: the top placed with six engine blocks
==================================================

The top was first floorplanned and placed on a stand-in engine abstract of the
planned 105 x 185 um, then again on the abstract of the placed engine
(engine-place-1), which is 105 x 259.2 um. The scripts took the new size
without change: the die grew from 690.3 x 231.9 um to 690.3 x 305.9 um. The
engines are placed by query at a pitch of 116.64 um, the largest multiple of
0.432 um that keeps the channels within 12 um (11.64 um), so every engine
lies on the placement grid and the M5 tracks.

Both runs used the stand-in's timing view, so paths inside the engines are not
in the figures below. The first run missed the row ports by 75 ps because
their port buffers were placed in the strip, 200 um away. A band of ten rows
(2.7 um) above the engines now holds them, which made the die 2.7 um taller
than the plan.

================ =================== ===================
figure           top-standin         top-engine-place
================ =================== ===================
die (um)         690.3 x 231.9       690.3 x 305.9
setup WNS (ps)   +127.2              +129.6
hold WNS (ps)    +2.0                +1.8
strip use        10.2%               10.3%
north band use   20.8%               20.8%
================ =================== ===================

A taller engine moves its farthest register about 311 um from its clock tap,
against 238 um in the plan, which puts the 250 ps insertion budget inside an
engine at risk. This is open until the engine's clock tree is built.
