top-skew-1: csr_clk's tree from SLVT to LVT on top-route-18's last repair
==========================================================================

``make cluster-eco-skew CLUSTER_CORES=4``, then ``make cluster-final
CLUSTER_CORES=10``, in ``build/flow_top``, with the flow of ``d4d2488``. Every
stage before the skew repair was taken from the build folder by its stamp
(top-route-18, on engine-fix-1). Log files are in the build folder, not in
the repository.

Cause
-----

``make targets`` on top-route-18 read the skew across ``core_clk`` and
``csr_clk`` as 100.4 ps against 100: from ``u_csr.axil_rdata[20]`` at 401.1
ps (``csr_clk``, 69 registers from 401.1 to 402.8 ps, late arrivals at SS)
to ``u_engine_0/id_lookup_slot[3]`` at 501.5 ps (``core_clk``, whose earliest
register is ``u_engine_3/stage2_drop[3]`` at 416.2 ps). Read on the final
database (own OpenROAD probe): ``csr_clk``'s tree is the divider's
``ICGx4`` gate, one ``BUFx12f`` root beside it and eight ``BUFx8`` leaf
buffers, all SLVT, over 7 to 12 registers each.

An own flat sta session of the final pair (both netlists and SPEFs, the
flat timing script's loading) swapped the tree's buffers with
``replace_cell`` and read at SS and FF:

================== ====================== ============== ================ ================ ==============
swap               ``csr_clk`` registers  setup          hold             hold             hold
                   at SS (ps)             csr to core    csr to core      core to csr      inside csr
================== ====================== ============== ================ ================ ==============
none               401.1 to 402.8         +62.3 ps       +11.0 ps         +72.4 ps         +12.7 ps
root to RVT        413.5                  +49.9 ps       +14.8 ps         +67.9 ps         +12.6 ps
root to LVT        405.8                  +57.6 ps       +12.4 ps         +70.8 ps         +12.7 ps
all nine to LVT    410.4 to 412.1         +52.4 ps       +13.6 ps         +69.2 ps         +12.3 ps
all nine to RVT    426.8                  +34.9 ps       +18.8 ps         +63.1 ps         +11.8 ps
================== ====================== ============== ================ ================ ==============

Nine swaps to LVT give about 9 ps, which puts ``csr_clk``'s earliest
register 6 ps ahead of ``core_clk``'s, so that more delay would not lower
the skew across both clocks. RVT is kept out of the top
(``DONT_USE_CELLS``). The AXI4-Lite ports' budgets count from
``csr_clk``'s mean arrival at its port registers, so they move with the
tree.

The stage
---------

``eco_skew.tcl`` walks the buffers below the divider's gate and swaps each
SLVT master for its LVT twin after checking that both have the same size
and pin shapes (FLW-0255 otherwise): ``FLW-0257 9 of 9 buffers of
csr_clk's tree swapped to LVT``. No wire or placement changes, so no
routing ran. The final report and GDS followed (``cluster-final``, 6 min
31 s for the report). The layout picture is byte for byte top-route-18's
(``runs/top-route-18.png``), since a threshold voltage swap is not drawn.

Bad inputs (``scripts/bad_inputs/eco_skew.tcl`` on the last repair's
database, written to a scratch folder): with the divider's gate renamed the
stage stops on ``FLW-0251 expected one clock gate of the divider, found
0``; with a pin shape added to ``BUFx8_ASAP7_75t_L`` it stops on
``FLW-0255 clkbuf_3_7_0_clock_gated_2: BUFx8_ASAP7_75t_L differs from
BUFx8_ASAP7_75t_SL in size or pin shapes``.

Results
-------

- ``make targets``: PASS, 8 of 8. Skew across both clocks 91.2 ps
  (``u_csr.axil_rdata[20]`` at 410.3 ps to ``u_engine_0/id_lookup_slot[3]``
  at 501.5 ps); ``csr_clk`` 69 registers at 410.3 to 412.0 ps, insertion
  412.0 ps (715), skew 1.7 ps; ``core_clk`` insertion 501.5 ps (595), skew
  85.2 ps; SLVT 2.46% (12,812 of 521,104 cells); engine starting
  utilization 52.00%; top channels 11.64 um.
- ``make rebank-gates`` on the final netlists of both levels: PASS in 441
  s, all eleven bench runs.
- Sign-off at both levels and the other own checks ran in one ``make
  signoff`` (signoff-1): SIGNOFF PASS on the top, 29 checks, setup +7.37 ps
  at SS and hold +2.38 ps at FF, as on top-route-18.
