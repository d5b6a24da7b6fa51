Design review
=============

Each row below is one fault found in the plan, with its failing case, the fix
now in the plan (or the reason for none) and the check that covers it. The
first fourteen rows come from the design review of the plan, the next five
from a second review of cases, one from a seed sweep of the workload run, one
from the testbench runs of a change to the result stage, two from the timing
of the routed layouts, which changed the architecture at closure, and the last
seven from a review of the revised plan.
Bench runs are those of *Verification*, "Runs". A check that is not built yet
is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - Filter overflow removes graph edges
     - A lane whose filter bank already serves two words was dropped. Bank and
       word depend only on the index and the row fixes the lane order, so the
       same edges were lost in every query that expanded that row (about 3% of
       neighbors, in 22% of expansions).
     - serious
     - Overflow lanes pass untested and unset, and a lane equal to a non-empty
       beam index is dropped. The merge stays exact, since a node seen before
       is in the beam or no better than a full beam's worst entry, which never
       rises.
     - directed (three neighbors on three words of bank 5, the third passing
       untested and merged, later returning as a tested and as an overflow
       lane); workload reports the overflow share
   * - Draining slot never read
     - With ``result_ready`` low for 300 cycles the result buffer fills and
       slots go to draining. With a row at every even cycle, no gap is left to
       read their beams.
     - serious
     - As soon as the result buffer has room, the engine holds ``row_ready``
       low for one row opportunity and reads the draining beam.
     - drain (``result_ready`` low for 1,000 cycles once every engine has 32
       active slots; every query returns within its bound)
   * - Load schedule impossible on the old store
     - In the old store a write-back writes both 64x256 macros, so a code
       written into bank 0 beside another slot's write-back has no twin there,
       and the trace comparison fails.
     - serious
     - A code waits in the load buffer and is written only in a cycle with no
       write-back, and a slot becomes active only after its code is written.
       Both stores run this rule.
     - rebank-traces-1: traces identical in all nine testbench runs, ramp-up
       included (*Context store rebank*)
   * - Entry node expanded twice
     - Row(E) brings Y1 and row(Y1) holds E. E was never marked visited, so it
       passed the filter and was expanded again.
     - moderate
     - Each slot keeps its entry index, and a lane equal to it is dropped.
     - directed (rows that lead back to the entry node, in a different lane
       in each row, for two entry nodes with complementary indices); every run
       checks that no later request of a query is for its entry node
   * - Far engines starved of the result port
     - With every chain stage alternating between local and east traffic,
       engine 5 got 1/32 of the port under back-pressure.
     - moderate
     - Stage ``e`` gives the east input ``5 - e`` turns for each local turn.
     - fairness (expansion limit 1, ``result_ready`` high one cycle in four,
       every engine busy, each share within 10% of one sixth)
   * - Repeated neighbor passes the filter twice
     - Two lanes with the same index read the same word before either set it,
       and both passed.
     - serious
     - Lanes are tested in lane order, each seeing the bits set by lower
       tested lanes on the same word.
     - directed (node X in lanes 2 and 3 on one word, a row with one neighbor
       repeated and a row padded by repetition); workload (rows padded by
       repetition throughout)
   * - Transfer taken at the reset edge
     - A registered ``ready`` with synchronous reset is still high at the edge
       where the reset takes effect, so a query or an AXI4-Lite write is
       accepted and lost.
     - serious
     - Every port ``valid`` and ``ready`` is gated by the domain's registered
       reset, which is low one cycle before that edge.
     - core_reset (the reset taking effect in each cycle of a handshake on the
       query, row request, row and result ports); csr_reset (in each cycle of
       a write, a read and their responses)
   * - Stale rows after a core reset
     - Rows outstanding at the graph memory arrive after ``core_rst_n`` for a
       reused slot tag, giving a slot two requests and a credit for a query
       never dispatched.
     - serious
     - The row channels are reset with ``core_rst_n``, and a row for a slot
       with no request outstanding is dropped and counted.
     - core_reset (rows outstanding at a core reset arrive as stale rows);
       directed (a stale row to the slot that has just finished and to an
       unused slot); ``STALE_ROWS`` compared in every run
   * - ``csr_clk`` phase unknown
     - An AXI4-Lite master on ``core_clk`` cannot tell which edge is a
       ``csr_clk`` edge, and a divider reset by the csr reset would stop its
       own clock.
     - serious
     - The divider is reset by the core reset, ``csr_clk`` rises on a stated
       edge after it, ``csr_phase`` shows the phase, and leaving shift mode
       requires both resets in the power-up order.
     - core_reset and reset_length (``csr_phase`` low in the reset, rising at
       the stated edge and alternating after it; a register read under way at
       a core reset and one started during it); four-state reset
       simulation (``scripts/reset_sim``)
   * - Die too long for the insertion delay
     - With 130 um engines the far tap lay about 810 um from the clock pin, so
       a trunk at 0.45 ps/um left too little of 595 ps for the engine's tree.
     - serious
     - Engines 105 um wide, a die about 690 um wide, and at most 330 ps to a
       tap and 250 ps inside an engine. The engine's height follows its cell
       area (105 x 264.6 um, engine-place-4), which puts its farthest sink
       about 311 um from the tap, so the 250 ps inside an engine is at risk
       until the engine's clock tree is built.
     - ``make targets`` on the routed top, flat: 770.6 ps, missed
       (own-checks-13), which led to the moved clock entry below
   * - Turned context banks
     - The macros' pins lie on one vertical M4 edge and their supply stripes
       are horizontal M4. A turned bank had no pin escape and no crossing for
       the M5 straps.
     - serious
     - Every macro at R0 or MY with its pins facing the middle; the context
       banks stand in columns under the filter columns, since banks in the
       middle left the buses too few tracks (engine-route-1 to 4).
     - floorplan target check (``scripts/check_floorplan.py``, in CI:
       orientation, columns and the width of the middle); the engine flow's
       illegal macro check at macro and global placement
   * - Hold buffers missing from the budgets
     - 1,736 macro data inputs an engine at about five buffers each could add
       8,700 cells and 150 ps of path, with a wide spread of macro clock
       arrivals.
     - serious
     - Macro clock pins joined to the register tree after clock tree
       synthesis, the kit's hold-buffer cells freed, channels sized for the
       buffers, and the count carried in the cell and area budgets.
     - planned: macro clock-arrival spread and hold-buffer count of a routed
       engine
   * - Beam depth changes the macro count
     - A depth of 17 to 20 needs nine or ten context banks, so 17 or 18 macros
       an engine, which the floorplan did not allow for.
     - moderate
     - None to the rule, since beam depth is the specified sizing parameter.
       The macro count, floorplan and area are derived again for any depth
       above 16, and no logic is added only to reach a size.
     - first synthesis, engine-synth-1 (85,135 cells, so the depth stays 16)
   * - West pins above the strip
     - About 680 west pins placed along the whole west edge, with no
       horizontal top layer over an engine to bring them to the strip.
     - serious
     - Every west pin within the strip, which is at least 37.3 um tall.
     - the top's pin script, which stops when a west pin finds no slot below
       the engines (top-place-1); planned: global routing of the top without
       overflow
   * - Repeated neighbor on a full bank enters the beam twice
     - A neighbor repeated in one row whose bank already served two other
       words is an overflow lane in both copies. Both pass untested, neither
       equals a beam index yet, and both are merged.
     - serious
     - The eight indices of a row are compared with each other before the
       sort, and a lane equal to a lower lane is dropped whether or not the
       filter tested it.
     - directed (lanes 0 and 1 on two words of bank 3 and node X in lanes 2
       and 3 on a third word of bank 3; X enters the beam once)
   * - Reset cuts ``csr_clk`` short and moves handshakes
     - A core reset alone cleared the divider asynchronously, cutting a
       ``csr_clk`` high phase short. The raw reset gating ``valid`` and
       ``ready`` could change them inside a peer's setup window.
     - serious
     - Assertion and release are both synchronized by plain two-flop
       synchronizers. The divider is reset synchronously from the registered
       core reset, so every high phase is complete and ``csr_clk`` stops low,
       unless the csr reset is asserted too. It then runs on, and its one
       short cycle at the core release comes while the csr domain is held in
       reset. Every port ``valid`` and ``ready`` is gated by the registered
       reset. The csr reset's minimum length counts ``csr_clk`` edges while
       the core domain runs.
     - reset_length (both resets at minimum length, alone and together, and
       in each of eight cycles of an ``EXPANSION_LIMIT`` write and of a counter
       read); core_reset and csr_reset (each cycle of a handshake);
       four-state reset simulation (``scripts/reset_sim``)
   * - Deadlock between rows and row requests
     - The engine held ``row_ready`` low while its requests could not leave,
       and the graph memory held ``row_req_ready`` low while its rows could
       not leave.
     - serious
     - A request queue with room for all 32 active slots, and accepting a row
       never depends on ``row_req_ready``.
     - deadlock (``row_req_ready`` low for 400 cycles with every engine's
       slots outstanding; every row that the memories hold is accepted)
   * - Loads starved at full row rate
     - With 40 cycles of memory latency, 26 active slots fill every row
       opportunity and their write-backs every odd cycle, so no load is
       written and the engine never reaches 32 active slots.
     - serious
     - While the engine is filling (from fewer than 32 slots with written
       codes up to 48) and a code waits, the engine may hold ``row_ready`` low
       for one row opportunity and write the code in the freed cycle. The top sends a load only when the engine
       cannot refuse it, so the dispatch bus never stops.
     - workload (its window opens 1,000 cycles after every engine has had 32
       active slots and must open by cycle 10,000; expansions a thousand
       cycles); rebank-traces-1: traces identical in all nine testbench
       runs, ramp-up included (*Context store rebank*)
   * - Empty beam entries undefined
     - A query whose graph reaches fewer than 16 nodes returned entries with
       no defined content, and an empty entry could match index 0 in the beam
       compare.
     - moderate
     - An empty entry is index 0, distance 127 with the expanded flag set. It
       is left out of the beam-index compare, and distance 127 at the result
       port means no candidate.
     - directed (node 0 as a neighbor while the beam has empty entries;
       expansion limit 1, which leaves at least eight empty entries in each
       result)
   * - Result chain share costs a row
     - With the weighted share applied from the first cycle of contention,
       three queries of one engine that finished in consecutive expansions
       waited up to five cycles at the engine's stage. Its two-entry result
       buffer filled, the next finishing query drained and held
       ``row_ready`` low for one row, and the workload read 2,999.95 with 10
       of 200 seeds (engines 0 to 2, which give the east the largest share).
     - moderate
     - Each stage alternates between its engine and the east until both have
       waited seven cycles in a row, and only then applies the ``5 - e``
       share. A three-bit counter in each stage.
     - workload (seeds 1 to 400, 3,000 each); fairness (each engine 0.1667)
   * - Registered engine valid costs rows
     - A result stage that registers the engine's ``result_valid`` and takes
       the result a cycle later, with the select from that register, gave
       each engine a result at most every second cycle and started the
       contention count again after every result taken. The workload read
       2,999.85, and in the fairness run engine 0 got 0.4658 of the results.
     - moderate
     - The engine adds ``result_more`` from flip-flops (a second result waits,
       or one enters the empty buffer), and the stage's register follows
       ``result_valid`` in the same cycles from it. The share counters still
       use ``result_valid``. An assertion in the stage checks that the
       register equals ``result_valid``.
     - workload (3,000.00); fairness (each engine within 10% of one sixth);
       the four-state reset simulation, which fails on any RTL assertion
   * - Clock trunk from the corner too slow
     - With ``core_clk`` at the southwest corner the trunk ran about 680 um
       to every engine tap and took about 480 ps at SS to the engines' clock
       pins at global routing (455 to 483 ps, top-route-13), against the
       330 ps share from the pin to a tap. The routed top measured 770.6 ps
       of insertion against 595 ps (own-checks-13).
     - serious
     - ``core_clk`` enters on M5 at the middle of the south edge, between
       engines 2 and 3, with the clock divider beside the pin. A trunk of
       ``BUFx24`` (SLVT) on M6 and M7, at triple width and double spacing,
       reaches every tap within about 330 um: engine pins at 252.1 to
       260.4 ps at global routing and about 548 ps of insertion (top-clock-14,
       estimates). The chip brings its clock about 345 um from the spine's
       end to the pin.
     - ``make targets`` on the final databases (insertion and skew of both
       clocks); not yet run
   * - Boundary paths miss flat timing
     - Flat timing of top-route-13 on engine-eco-6 (own-checks-13) missed
       setup at SS by 53.28 ps from ``u_engine_2``'s ``local_reset_n``
       through ``result_valid`` into the result stage's 448-bit select, and by
       18.72 ps from the position's reset register through the load valid
       gate into a slot-table clock-gate enable, and hold at FF by 13.72 ps
       from ``row_req_ready`` into the request queue's read pointer, whose
       cone of about 55 registers also held long paths.
     - serious
     - The result stage takes its select, ``result_ready`` and clock-gate
       enables from a register that follows the engine's ``result_valid``,
       and the engine gates its result port with a port reset register of
       its own. Each engine has a boundary reset register of its own, which
       drives ``core_rst_n`` and gates ``load_valid`` and ``result_ready``.
       The request queue feeds a two-entry port stage, so
       ``row_req_ready`` reaches three flip-flops.
     - ``make flat-timing``; not yet run on the new RTL
   * - Clock entry moves latency to the chip
     - The requirements put ``core_clk`` at the southwest corner, where the
       chip's spine ends, and the insertion is measured from the new pin at
       x 344.988 um. The chip's route of about 345 um takes 155 to 290 ps at
       0.45 to 0.84 ps/um, so with about 548 ps from the pin (top-clock-14)
       the cluster's registers are clocked about 703 to 838 ps after the
       spine's end against 595 ps, 108 to 243 ps after the chip's other
       sinks. 595 ps from the spine's end needs the clock at the pin within
       about 47 ps (0.14 ps/um).
     - serious
     - None yet. The entry follows the revised architecture, with the pin at
       the middle of the south edge, and the insertion from the spine's end
       stays open (``clock_entry_latency`` in the pending list). It is
       limited by the top's trunk at 0.84 ps/um (top-clock-14, global
       routing), and the next step is a faster repeated trunk, from that
       run's segment delays. *Integration*, "Clock entry", states the
       latency budget of the chip's route to the pin.
     - ``make targets`` on a routed top with this entry, with the chip's
       route added; not yet run
   * - Outstanding undefined for a request that skips the queue
     - A request was outstanding from the edge at which it entered the
       request queue, but a request issued into an empty queue goes straight
       into the two-entry port stage and never enters the queue.
     - moderate
     - A request is outstanding from its issue edge, at which it is written
       into the queue or the port stage, until its row is accepted, and a row
       accepted at the issue edge finds none outstanding, as the slot table
       sets its outstanding bit from the push and marks it new for one cycle
       (*Plan*, "Row flow control"; *Interface*, "Rows").
     - ``STALE_ROWS`` compared in every run and the stale-row cases of
       directed and core_reset; no run sends a row at the issue edge itself
   * - ``result_more`` has no port budget
     - The engine port budgets had no row for ``result_more``, and the
       derivation of ``result_valid`` followed its path into the next stage's
       west clock gate, which the result stage change removed, while the
       constraints give both 630 ps and -40 ps.
     - moderate
     - ``result_valid`` and ``result_more`` share one budget, the one derived
       on top-route-13's path and kept as the harder one until a top with the
       new stage is timed. ``result_more`` comes from flip-flops of the
       engine's result buffer, stage 8 and drain read and does not depend on
       ``result_ready``. Both reach only flip-flops of the stage, as *Plan*,
       "Top" and "RTL freeze", now say.
     - the engine's sign-off slack check at both ports; planned: the budget
       derived again on a top with the new result stage
   * - ``core_rst_n`` minimum optimistic
     - With the copy register beside each engine the top's path at FF is
       about 30 ps, which derives 30 - 1.1 - 20 - 10 = -1.1 ps, rounded down
       to -5 ps. The constraints keep 0 ps, so the engine's own hold check at
       ``core_rst_n`` is 5 ps optimistic.
     - moderate
     - Fixed for engine-route-14: the engine's constraints and sign-off
       configuration give -5 ps. The minimum is to be derived again once the
       copy has been timed.
     - the engine's sign-off slack check (hold at ``core_rst_n``) at the next
       engine build; ``make flat-timing`` on the new RTL; not yet run
   * - ``scan_out`` shift budget miscounted
     - 4,000 + 548.7 - 4.9 + 20 + 10 = 4,573.8 ps, rounded up to 4,575 ps,
       where the plan gave 4,675 ps.
     - minor
     - The derivation reads 4,575 ps. The constraint keeps 4,675 ps, 100 ps
       stricter than derived, until the next engine build.
     - the engine's sign-off slack check in shift mode
   * - Die height stale
     - The main sizes gave a die height of 306 um from the 259.2 um engine of
       engine-place-1, while 2.16 + 41.85 + 264.6 + 2.7 = 311.31 um with the
       current engine.
     - minor
     - The main sizes give the die as built, 690.336 x 311.31 um and
       214,909 um² (top-route-13), and *Top implementation* gives the height
       at the engine's 264.6 um.
     - the die area that sign-off records for top-route-13 (214,909 um²)
   * - Insertion split mixes mean and late figures
     - The split added the top's mean engine pin arrival (260.4 ps) to an
       engine figure taken against late arrivals (287.5 ps). With the top's
       late 276.9 ps the total is 564.4 ps, and with the engine view's latest
       register (322.9 ps, engine-eco-6) it is 599.8 ps against 595 ps. The
       ``csr_clk`` insertion was given as the core figure plus the divider's
       clock-to-output, though the divider hangs on the trunk's root.
     - moderate
     - The split is given in late arrivals, since ``make targets`` reports
       the latest register clock arrival: 276.9 + 322.9 = 599.8 ps, so no
       margin is shown. The 548 ps estimate is named as the calibration on
       top-route-13. ``csr_clk``'s insertion holds the root, the divider and
       a subtree in the strip but no engine tree, which is why its estimate
       (495 ps) lies below the core figure.
     - ``make targets`` on a routed top with this entry; not yet run
