own-checks-12: flat timing, targets and scan shift on engine-route-11 and top-route-12
======================================================================================

``make flat-timing``, ``make targets`` and ``make scan-shift`` on the final
databases of engine-route-11 (``build/flow_engine``) and top-route-12
(``build/flow_top``), the pair that the top was laid out on. The figures
below are copied from the scripts' output; before this run, the rows of
``signoff/pending`` for these scripts cited engine-route-10 and top-route-9.

Flat timing
-----------

``flat_timing: FAIL, worst setup -53.94 ps, worst hold -23.97 ps, 20
failures`` (engine-route-10 with top-route-9: -47.87 ps, -21.00 ps, 30
failures). The unannotated drivers of the earlier run are gone. The worst
paths, one line per check::

    func   slow   setup         core_clk   -53.94  u_engine_3/local_reset_n$_DFF_P_/QN -> g_position[3].u_result_stage.west_result[244]$_DFF_P_/D
    func   slow   setup across  u_engine_2 -25.26  delayed_reset_n[2]$_DFF_P_/QN -> u_engine_2/u_slot_table.g_slot[43].u_gate.u_icg_clone_2/ENA
    func   slow   setup across  u_engine_4 -33.45  g_position[5].u_result_stage.west_valid$_SDFFE_PN0P_/QN -> u_engine_4/u_result_buffer.u_tail_gate.u_icg_clone_26/ENA
    func   fast   hold          core_clk   -23.97  row_req_ready[2] -> u_engine_2/u_request_queue.u_queue.read_pointer[0]$_SDFFE_PN0P_/D
    shift  fast   hold          core_clk   -17.16  row_req_ready[2] -> u_engine_2/u_request_queue.u_queue.read_pointer[0]$_SDFFE_PN0P_/D

- The result chain's miss (-53.94 ps) is the one that the top's sign-off
  reads on the engine's views (-53.9 ps): ``result_valid`` leaves engine 3
  through three BUFx2 placement buffers.
- The setup misses from the top's ``delayed_reset_n`` and ``west_valid``
  into engine clock-gate enables are read flat only; the top on the
  engine's views met them (+22.4 ps at ``u_engine_2/load_valid``, +11.7 ps
  at ``u_engine_4/result_ready``). The cause, found after this run:
  ``write_timing_model`` leaves the clock-gating checks out of the engine's
  views, whose setup at ``load_valid`` is 239.9 ps where the path to a
  slot's clock-gate enable needs 272.5 ps, and at ``result_ready`` 172.9 ps
  against 219.7 ps. The views now take those checks in (commit
  ``64cb9cc``, ``gating_views.tcl`` and ``gating_arcs.py``).
- The hold miss at ``row_req_ready`` is the window of row
  ``row_req_ready_window`` of ``signoff/pending``, 7 ps worse flat than on
  the views.
- Hold inside each engine, read flat, differs from the engine alone by
  -0.05 to +0.00 ps in this pair.

Targets
-------

``targets: FAIL, 7 of 8 targets met, 1 failures`` (engine-route-10 with
top-route-9: 4 of 8)::

    insertion core_clk             <= 595 ps       746.5 ps       MISS  u_engine_1/expansion_limit[7]$_DFF_P_/CLK
    skew core_clk                  <= 100 ps       79.4 ps        met
    insertion csr_clk              <= 715 ps       692.9 ps       met
    skew csr_clk                   <= 100 ps       3.2 ps         met
    skew core_clk and csr_clk      <= 100 ps       79.4 ps        met
    SLVT share                     <= 35%          2.46%          met   12354 of 502950
    engine starting utilization    52% +- 1        51.83%         met
    top channels                   <= 12 um        11.640 um      met

The registers of every engine stand 667 to 746 ps behind the clock pin at
SS, the top's own 671 to 743 ps: the top's trunk to the engine taps takes
about 480 ps at SS against the 330 ps of the split in the architecture's
clock section, and the engines about 267 ps against 250 ps.

Scan shift
----------

``scan_shift: pass`` on both levels: the engine's 8 chains of 1,467 to
1,468 flops (11,742 in all), and the top's 8 chains of 9,773 to 9,780 flops
(78,222 in all) through the top's flops and engines 0 to 5, with a
10,822-bit pattern in 21,644 cycles.

Withdrawn shape
---------------

``scripts/check_withdrawn_shape.py`` on the synthesized and final netlists
of both levels (engine-route-11, top-route-12): ``withdrawn shape: 4
passed, 0 failed``; each engine netlist holds 8 ``fakeram7_128x64`` and 8
``fakeregfile_128x64``, and no netlist names ``fakeram7_64x256``.
