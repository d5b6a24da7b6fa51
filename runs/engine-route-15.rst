engine-route-15: routing stopped at 30 iterations, the ECO's routing stopped, and the scan ports read
=====================================================================================================

``make engine-gds engine-views ENGINE_CORES=8`` at ``4fbdad4``, on
engine-route-14's global-route database (``5_1_grt.odb``, the build folder
kept from the session before), with ``DETAILED_ROUTE_END_ITERATION = 30``
and the ECO's release of the nets that the routing report names
(``drc_nets.tcl``). Synthesis, placement, the tree and global routing are
engine-route-14's (64,939 cells; 0.00 ps of setup, +11.85 ps of hold and no
slew pin over 150 ps at global routing).

Detailed routing
----------------

The routing repeated engine-route-14's iterations violation for violation
(42,773, 13,930, 13,088, 3,055, ... 15, then 1 from the 28th) and stopped
after the 30th, 3 h 30 min at eight threads (12,630 s for
``detailed_route``), with the one M3 spacing violation between
``_029622_`` and VSS at (71.09, 57.22) um. 715,811 um of wire, 1,019,730
vias, 17,045 um² of cells at 63% of the core.

.. image:: engine-route-15.png
   :width: 300

Timing after extraction
-----------------------

``eco_extract.tcl`` on ``5_route.odb``, read into the ECO session (flow
constraints, which carry sign-off's port budgets; one SPEF for both
corners):

====================== ======================================================
figure                 value
====================== ======================================================
setup, SS              -8.19 ps at ``scan_out[0]`` (func), -5.70 and -4.34 ps
                       at ``stage6_old_index[19]`` and ``[17]``; TNS -23.59 ps
hold, FF               +1.32 ps at ``stage0_index[21]`` from ``row_data[85]``
slew over 150 ps       ``load_ready`` 174.65 ps, ``input93/A`` 164.78 ps,
                       ``input95/A`` 152.96 ps
====================== ======================================================

Against global routing, setup lost about 5 ps on the internal paths and hold
about 10 ps, as in engine-route-13.

The ``scan_out[0]`` path starts at ``u_slot_table.g_slot[41].slot_id[4]``,
the last flop of chain 0, and runs through four repeaters (``wire37560`` at
x 23.7 um, ``wire37559``, ``wire28029``, ``wire28028``) and the port buffer at
x 94.1 um to the pin at x 94.18 um on the south edge. All eight scan pins
stand between x 93.0 and 95.2 um, while the stitch cuts the flops into eight
columns from west to east, so chain 0 ends about 75 um west of its pin. The
port's budget in func mode (``output_ns`` up to 0.675) leaves about 234 ps
inside the engine, and the long wire takes 117 ps of it.

ECO
---

``eco.tcl`` read the routing report and removed ``_029622_``'s wires
(FLW-0137, FLW-0138), split 39 signal nets over 125 ps, resized 5 cells for
setup and inserted 27 hold buffers (47 endpoints under the 8 ps margin): 71
cells changed, wires of 76 nets removed. Its setup repair left
``scan_out[0]`` at -7.78 ps (RSZ-0075, ``makeBufferedNet failed`` for the
flop's output), so the ECO cannot close that port.

``eco_route.tcl`` then found 694 nets to route, not 77. Attempt 1 stopped on
``DRT-1231`` at ``u_filter.word_valid[27][7]$_DFF_P_/SI``, a net that the ECO
had not touched. Attempt 2, with that net released, started at 14,731
violations, then 5,546 and 4,271 at about ten minutes an iteration (28 GB),
the pattern of engine-route-13's ECO. It was stopped, since it could not
end within the session and its routing could not close ``scan_out[0]``
anyway.

Two diagnostic sessions on ``5_route.odb`` (scripts outside the repository,
not part of the flow): removing only ``_029622_``'s wires and running
``detailed_route`` again showed no violation through 60% of the first
iteration, then stopped on the same ``DRT-1231`` pin. Removing that pin's
net ``_007056_`` as well (then only these two nets lacked wires) ended the
first iteration with 2 violations, after 21 minutes at six threads and
26 GB; its later iterations had not ended at landing. So the reload itself
does not bring thousands of violations, and the ECO session's 694 wireless
nets come from the ECO session, most likely from its incremental global routing,
which reroutes more nets than the repair touched. That was not read
further.

Changes for the next run
------------------------

- The scan stitch starts each chain at the flop nearest its ``scan_in``
  pin and ends it at the flop nearest its ``scan_out`` pin; on this
  engine's placement the ends lie 8.4 to 13.1 um from the pins (chain 0's
  end was about 75 um away). The change reruns the engine from placement.

Not run
-------

The ECO's routing to its end, the final report, the final views and
``signoff run`` on this engine.
