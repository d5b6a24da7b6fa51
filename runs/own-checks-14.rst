own-checks-14: flat timing and targets on the boundary RTL
==========================================================

``make flat-timing`` and ``make targets`` (``scripts/flat_timing/flat_timing.py``
and ``scripts/targets/targets.py`` with their file arguments) on
top-route-14's final database and engine-route-13's routed database before
its ECO: the engine's netlist written from ``5_route.odb`` without its
filler, decap and tap cells, and its parasitics ``5_4_eco_before.spef``,
which the ECO's extraction session wrote. top-route-14 was laid out on that
engine's tree views and with top-clock-14's repeated trunk. Neither pair is
the final one, so these figures show what the boundary RTL, the new scan
stitch and the clock entry changed, not a sign-off state.

The first attempt failed as it should: a netlist with the physical cells
left in stopped every session (``sta stopped (exit 1): ... module
DECAPx10_ASAP7_75t_L not found``, ``flat_timing: FAIL, no slack measured,
8 failures``).

Targets
-------

``targets: FAIL, 5 of 8 targets met, 3 failures``::

    insertion core_clk             <= 595 ps       595.5 ps       MISS  g_position[5].g_return.slot_pipe[4]$_DFF_P_/CLK
    skew core_clk                  <= 100 ps       123.8 ps       MISS  u_engine_4/stage0_index[118]$_DFF_P_/CLK to g_position[5].g_return.slot_pipe[4]$_DFF_P_/CLK
    insertion csr_clk              <= 715 ps       432.3 ps       met   u_csr.axil_rresp[1]$_SDFFE_PN0P_/CLK
    skew csr_clk                   <= 100 ps       2.4 ps         met
    skew core_clk and csr_clk      <= 100 ps       165.6 ps       MISS  u_csr.axil_rdata[21]$_SDFFE_PN0P_/CLK to g_position[5].g_return.slot_pipe[4]$_DFF_P_/CLK
    SLVT share                     <= 35%          2.31%          met
    engine starting utilization    52% +- 1        52.00%         met
    top channels                   <= 12 um        11.640 um      met

The engines' registers lie 471.8 to 572.5 ps after the pin, the top's 529.2
to 595.5 ps and ``csr_clk``'s 429.9 to 432.3 ps. Moving the pin took the
insertion from 770.6 ps (own-checks-13) to 595.5 ps, but after routing the
strip's ``core_clk`` registers came out up to about 30 ps later than the
engines', and the ``csr_clk`` group, whose divider stands beside the pin,
about 100 ps earlier than the strip. At global routing of top-route-14 the
strip and the ``csr_clk`` group were balanced to within about 14 ps, so
the spread came with detailed routing and extraction; its cause was not
read. top-clock-15's faster trunk was not in this top.

Flat timing
-----------

``flat_timing: FAIL, worst setup -28.74 ps, worst hold -82.40 ps, 8
failures`` (own-checks-13: -136.08 ps and -13.72 ps, 20 failures)::

    func   slow   setup         core_clk   -28.74  g_position[4].u_result_stage.west_valid$_SDFFE_PN0P_/QN -> g_position[3].u_result_stage.west_result[249]$_DFF_P_/D
    func   slow   hold          core_clk   -76.82  u_csr.read_word[2]$_SDFFE_PN0P_/QN -> position_select[0][2]$_DFF_P_/D
    func   slow   setup across  u_engine_1  -7.64  g_position[2].u_result_stage.west_valid$_SDFFE_PN0P_/QN -> u_engine_1/u_result_buffer.u_head_gate.u_icg_clone_15/ENA
    func   slow   setup across  u_engine_3  -6.48  g_position[4].u_result_stage.west_valid$_SDFFE_PN0P_/QN -> u_engine_3/u_result_buffer.u_head_gate.u_icg_clone_15/ENA
    func   slow   setup across  u_engine_4 -20.01  g_position[4].u_result_stage.east_turns[2]$_SDFFE_PP0P_/QN -> u_engine_4/u_result_buffer.u_head_gate.u_icg_clone_15/ENA
    func   slow   setup across  u_engine_5 -16.16  engine_reset_n[5]$_DFF_P_/QN -> u_engine_5/u_slot_table.g_slot[58].u_gate.u_icg_clone_1/ENA
    func   fast   hold          core_clk   -82.40  u_csr.read_word[2]$_SDFFE_PN0P_/QN -> position_select[0][2]$_DFF_P_/D
    shift  fast   hold          core_clk    -4.29  g_position[5].u_stat_counters.queries[30]$_SDFF_PN0_/QN -> g_position[5].u_stat_counters.west_read[30]$_SDFF_PN0_/D

- The scan step into engine 0 (-136.08 ps) is gone: with the chains out
  and back, the worst path into engine 0 is ``engine_reset_n[0]`` at
  +17.94 ps.
- The hold at ``row_req_ready`` is met: the paths across the engines at FF
  read +4.53 to +15.81 ps (own-checks-13: -13.72 ps).
- The result chain now misses inside the top (-28.74 ps between stages)
  and at the engines' ``result_ready`` into the result buffer's head clock
  gate (-6.48 to -20.01 ps), from the result stages' ``west_valid`` and
  turn registers.
- ``engine_reset_n[5]`` reaches a slot-table clock-gate enable in engine 5
  at -16.16 ps. The path runs from the top's reset copy through the
  engine's ``core_rst_n`` pin, which the RTL registers first; why the
  enable sees the pin was not read.
- The worst hold, -82.40 ps at FF and -76.82 ps at SS, is from a
  ``csr_clk`` register to a ``core_clk`` register at the top, the skew of
  165.6 ps between the two groups above.

Not run
-------

Both checks on engine-route-13's final database, which its ECO had not
written, and on a top with top-clock-15's trunk. The scan shift simulation
was not run on this pair.
