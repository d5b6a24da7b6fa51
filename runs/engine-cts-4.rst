engine-cts-4: clock gate splitting, trials of the tree alone
============================================================

The engine's 123 clock gates (one ``ICGx1`` in RVT each) reach registers all
over the engine. Read from the placed database of this session (3_place of
the engine with ``-nofsm``), before the tree:

================================== ======== ==================
gate                               loads    box of the loads
================================== ======== ==================
``u_stage2_gate``                  1,006    79.0 x 231.1 um
``u_stage6_gate``                  755      71.8 x 125.3 um
``u_stage4_gate``                  750      57.6 x 129.6 um
``u_stage0_gate``                  678      89.0 x 105.6 um
``u_load_buffer.g_entry[0]``       70       9.8 x 115.3 um
``u_slot_table.g_slot[0]``         36       14.3 x 105.6 um
================================== ======== ==================

The stock builder gives each gated net a tree of its own from the gate's
place, and then delays the shallower branches to the deepest, which is how
engine-route-8 came to 271.8 to 509.0 ps of insertion.

Each trial built the tree alone on that placed database, in a session of its
own with the slow corner and placement parasitics, three threads, about four
minutes, with no timing repair (``/tmp`` scripts, not committed). Latency is
the rising edge at every register and macro clock pin from the clock port,
after the macros were joined to the register tree.

===== ============================== =============== ========================= ==============
trial gates                          tree            clock pin latency (ps)    worst clock
                                                     min / p1 / median / p99 / pin slew (ps)
                                                     max
===== ============================== =============== ========================= ==============
A     as synthesized                 stock           267.9 / — / — / — / 485.0 —
B     split to 32 loads              stock           208.9 / — / — / — / 416.1 —
C     split to 32, ``ICGx2`` SLVT    stock           236.6 / 302.9 / 337.2 /   94.2
                                                     356.6 / 389.3
F     as C                           ``-balance_     the same as C             —
                                     levels``
D     split to 16, ``ICGx2`` SLVT    stock           217.9 / — / — / — / 415.6 —
H     split to 32 loads and 30 um,   stock           272.1 / 315.9 / 339.9 /   94.2
      ``ICGx2`` SLVT                                 352.1 / 402.3
E     split to 12, ``ICGx4`` SLVT    clock port's    272.1 / 278.6 / 301.0 /   134.9
                                     net only        330.3 / 363.1
G     split to 16, ``ICGx4`` SLVT    port's net      274.6 / 279.0 / 308.6 /   154.2
                                     only            340.4 / 364.2
I     split to 16 loads and 20 um,   port's net      276.2 / 278.8 / 303.2 /   94.2
      ``ICGx4`` SLVT                 only            324.5 / 363.3
J     split to 24 loads and 30 um,   port's net      272.0 / 278.2 / 302.0 /   94.2
      ``ICGx4`` SLVT                 only            319.7 / 362.9
===== ============================== =============== ========================= ==============

A dash marks a figure that the trial's script did not yet give; for A, B
and D minimum and maximum are ``report_clock_latency``'s, whose minimum
reads up to 36 ps under the late arrival that the other rows give. Splitting by
load count alone left parts whose registers lay far apart, so a gate that
drives its part directly (E, G) broke the clock slew limit; splitting also
by the span of a part (I, J) kept every gated net under 53 ps. With the stock
builder under the gates (C, H) every gated branch still got two levels of
buffers, and the median stayed 35 ps later. The 94.2 ps pin is one ungated
register, ``u_filter.word_valid[6][30]``, that the builder clustered with the
event registers 24 um away; the flow's clock slew repair after the tree takes
it.

J was adopted: 936 copies of the gates, 1,059 gates in all, each an
``ICGx4`` in SLVT, and a tree on the clock port's net alone. Against A, the
latest register comes 122 ps earlier and the middle 98% of the registers lie
within 41.5 ps.

The first run of the clock-tree stage with J stopped twice. Copies of a
driver made by odb after the parasitics had been estimated left the
estimator stale, and ``insert_buffer`` then stopped with EST-0104; the slew
repair now inserts the port buffer before any other edit. The timing repair
then spent over 1,100 iterations on ``scan_enable``'s paths to the test
enables of the 1,059 gates (-82.4 ps, 1,402 endpoints), which both sign-off
modes hold by case analysis, so the stage's repair now has the same
flow-only false path from ``scan_enable`` as the global-route stage.

The stage's second run ended with setup +4.25 ps and hold met, but global
routing of it then showed hold at -120.4 ps on scan paths into
``u_filter.word_valid[2][12]``: the slew repair had copied two drivers of the
tree's upper levels beside their slow loads, which moved the long wires to
the copies' inputs (278 and 353 ps of slew at global routing). The repair now
takes only leaf nets, whose loads are clock pins of registers and the tree's
dummy loads, and the port's net.
