engine-place-1: first placement of the engine
=============================================

The engine was placed at a starting utilization of 52% in a core of
103.9 x 258.1 um, with the context banks in two rows of facing pairs and the
filter banks in a column along each side. Placement is timed with ideal
clocks. The detailed placement report gave::

    tns max -18842.62
    wns max -131.42
    Startpoint: u_sorter.middle[24]$_DFF_P_
    Endpoint: u_sorter.out_index[136]$_DFF_P_

The worst path ran through three compare-exchange layers of the bitonic sort
in one cycle, 985 ps of arrival against 882 ps required. The RTL was changed
to two layers a cycle (three sort stages, edges 5 to 7), which the hop bound
allows because the request left at edge 9 of 12.

============= =========== ==============
figure        this run    engine-place-2
============= =========== ==============
WNS (ps)      -131.4      -83.8
TNS (ps)      -18,843     -9,355
============= =========== ==============
