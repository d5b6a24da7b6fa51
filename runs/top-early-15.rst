top-early-15: the top routed on the engine's tree views, to read the trunk after routing
========================================================================================

``make cluster-route CLUSTER_CORES=4`` with its own work folder, on the
views of engine-route-14's clock-tree database (``make engine-tree-views``)
and the top of ``b81c90b``: top-clock-15's unrepeated triple-width trunk
branches, ``core_clk`` at the middle of the south edge. The top was routed
to read its clock after extraction while the engine routed, and is not a
sign-off candidate. The extraction and the reports below come from an
openroad session of the flow's platform set-up on ``5_route.odb``
(``extract_parasitics`` with the platform's rules, ``write_spef``,
``read_spef``), one corner a session.

Global routing
--------------

The per-corner sessions read setup +39.5 ps at SS and hold +13.0 ps at FF,
and detailed routing ended with no violation.

After routing
-------------

Clock arrivals on the extracted wires (ps, mean of each group, SS and FF),
against the balance at global routing:

===================== ======================= =============== ===============
group                 global routing, SS      extracted, SS   extracted, FF
===================== ======================= =============== ===============
engine clock pins     139.8 to 147.9          158.5 to 198.2  117.4 to 164.2
strip positions 2-4   balanced to the engines 456.5 to 462.0  322.2 to 324.8
strip positions 0,1,5 balanced to the engines 489.1 to 499.0  353.6 to 364.9
``csr_clk`` registers balanced to the strip   401.0           285.8
===================== ======================= =============== ===============

The path to engine 0 at SS: ``clock_root`` input 5.4 ps, ``clock_west_0``
input 35.7 ps, ``clock_engine_tap_0`` input 156.9 ps, engine pin 197.0 ps.
The near engines' taps (2 and 3) stand behind two pads each and reach their
pins at 159.4 and 158.5 ps. Extraction gave the west branch
(``clock_west_0_out``) 4,246 ohm and 45.6 fF, about M6's own 11.9 ohm/um
although the branch is triple width, and global routing had estimated it
at a third of that. The far engines therefore came about 40 ps behind the
near ones, and the strip registers fed from the far part of the trunk with
them, while ``csr_clk``, whose divider stands beside the pin, stayed early.

Worst paths on the extracted wires (flow constraints, both modes' ports)::

    FF hold  -28.50  u_query_intake.tail_query[0]$_DFF_P_/D  (input port to register)
    SS setup -33.00  scan_out[0] (output), -25.81 row_ready[5] (output)
    SS hold  +13.05

Cause and fix
-------------

The trunk is planned and padded at M6's own resistance, at the minimum
width with double spacing (``12b67ad``). In a second try (top-early-16) the
branches, estimated at the data bundles' 0.240 fF/um, came out at 215 to
226 ps at SS after the global-route balance against about 197 ps extracted,
so the balance now uses the trunk's extracted 0.125 fF/um (``grt_balance.tcl``,
``pre_cts.tcl``, ``post_cts.tcl``); that run was stopped at global routing.
The repair sessions keep the data figure and read the far engines' pins up
to about 50 ps late.

Not run
-------

Sign-off, flat timing and ``make targets``: the engine views are the tree
views, not the final ones.
