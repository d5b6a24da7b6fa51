engine-place-2: placement after the sorter split
================================================

Same floorplan as engine-place-1, RTL with two sort layers a cycle. The
placement ended at 15,280 um² of cells, 57% of the core, after repair.
Global placement ended at an overflow of 0.193. The report gave::

    tns max -9354.90
    wns max -83.77
    Startpoint: stage0_slot[2]$_DFF_P_
    Endpoint: stage1_drop[0]$_DFFE_PP_

The worst path is the 64-to-1 lookup of the slot's entry index followed by
the 20-bit compare with each lane in the same cycle (937 ps of arrival
against 882 ps). The failing endpoints of the database were then grouped by
register: the entry drop, the expansion limit compare, the sort outputs, the
scorer's distance, the filter lane words and the filter write mask and data.
Each group was fixed in the RTL where it starts. The slot is now registered
straight from the port and the lookup follows it; the lane bank select and
the filter write controls are registered one-hot; the merge counts how many
new entries beat each beam entry from the unsorted keys one stage early; the
XOR and partial counts move behind the context read; the expansion limit is
registered with no logic in front. The hop stays at 9 edges.

A scratch placement of the changed RTL outside the flow (Yosys, global
placement and ``repair_design``, LVT only) went from -231.9 ps to -21.9 ps of
worst slack and from -90,333 ps to -52 ps of total slack. The flow's own
placement of that RTL is engine-place-3.
