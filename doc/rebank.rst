Context store rebank
====================

Each engine keeps 64 slots of 512 bits in its context store: the query code
and a 16-entry beam. The architecture held a slot in one word across two
``fakeram7_64x256`` single-port macros. The memory release withdrew that shape,
so the store is now held in eight single-port ``fakeram7_128x64`` banks behind
the wrapper ``gse_context_bank``, with the same 64 slots and a one-cycle read
(*Plan*, "Context store"). With the eight ``fakeregfile_128x64`` banks of the
visited filter an engine has 16 macros instead of 10, and the cluster 96
instead of 60.

Withdrawn shape
---------------

``fakeram7_64x256`` is 64 words of 256 bits (16 Kbit), 33.25 x 46.8 um, with
521 signal pins on M4. Its LEF and Liberty files are still in the installed
platform folder, but neither flow reads them: the engine's flow names only
``fakeram7_128x64`` and ``fakeregfile_128x64``, and the top reads only the
engine's views. ``scripts/check_withdrawn_shape.py`` finds no instance of the
shape in the synthesized and the final netlists of both levels (own-checks-13:
``withdrawn shape: 4 passed, 0 failed``).

Macro choice
------------

The requirement allows released single-port shapes of 8 Kbit or less. The
table gives every memory shape of the kit up to that size, and the withdrawn
shape for comparison, as printed by ``scripts/memory_shapes.py --max-bits
8192 --include fakeram7_64x256`` from the platform's LEF and Liberty files.
Size, area and pins are from the LEF (signal and clock pins, all on one
vertical edge). Pin spacing is the least and the mean distance between pin
centres along that edge, against the M4 pitch of 0.048 um. Timing is the
worst value of each Liberty table. Every shape has a typical view only and the
same read timing, so the timing column is an estimate and does not decide
between the shapes. The banks are the number needed to give 512 bits in one
read, and the macros an engine add the eight filter banks.

====================== =========== ====== ============= ========== =========== ================================ ========================================== ============================== ======================= ================
shape                  ports       bits   size (um)     area (um²) signal pins pin spacing, least and mean (um) clock to output, setup at tt_1.0_25.0 (ps) banks for 64 slots of 512 bits area of the banks (um²) macros an engine
====================== =========== ====== ============= ========== =========== ================================ ========================================== ============================== ======================= ================
``fakeram7_128x64``    single-port 8,192  16.72 x 21.60 361.2      138 on M4   0.144, 0.156                     218, 50                                    8                              2,889                   16
``fakeram7_256x32``    single-port 8,192  8.36 x 42.00  351.1      75 on M4    0.528, 0.559                     218, 50                                    16                             5,618                   24
``fakeram7_64x21``     single-port 1,344  5.51 x 11.20  61.7       51 on M4    0.192, 0.218                     218, 50                                    25                             1,543                   33
``fakeram7_64x25``     single-port 1,600  13.11 x 6.00  78.7       59 on M4    0.096, 0.098                     218, 50                                    21                             1,652                   29
``fakeram7_64x256``    single-port 16,384 33.25 x 46.80 1,556.1    521 on M4   0.048, 0.090                     218, 50                                    2                              3,112                   10
``fakeram7_64x28``     single-port 1,792  14.63 x 6.00  87.8       65 on M4    0.048, 0.091                     218, 50                                    19                             1,668                   27
``fakeregfile_128x64`` 1R1W        8,192  8.36 x 33.60  280.9      210 on M4   0.144, 0.152                     218, 50                                    8                              2,247                   16
``fakeregfile_32x46``  1R1W        1,472  6.08 x 16.80  102.1      152 on M4   0.096, 0.102                     218, 50                                    none
``fakeregfile_64x64``  1R1W        4,096  8.36 x 28.00  234.1      208 on M4   0.096, 0.124                     218, 50                                    8                              1,873                   16
====================== =========== ====== ============= ========== =========== ================================ ========================================== ============================== ======================= ================

``fakeram7_128x64`` is chosen. Its eight banks are the fewest of any eligible
single-port shape, so the engine has the fewest pin channels, macro halos,
clock pins to join to the register tree and groups of hold buffers. Its 138
pins lie three M4 tracks apart, which leaves two free tracks between
neighbouring pins. Half of its words are unused, because no eligible shape is 64 words
deep and 64 bits wide, and the store is still 7% smaller than the withdrawn
pair (2,889 against 3,112 um²). The other shapes were not chosen for the
following reasons.

* ``fakeram7_256x32`` needs 16 banks, 24 macros an engine, and twice the area
  (5,618 um²), with three quarters of its words unused.
* ``fakeram7_64x28`` uses every word and needs 1,668 um², but its 19 banks
  bring the engine to 27 macros, and its pins lie in groups on adjacent M4
  tracks (0.048 um), which the starting utilization cannot afford around 27
  macros.
* ``fakeram7_64x25`` needs 21 banks (29 macros) with pins two tracks apart.
* ``fakeram7_64x21`` gives the smallest store (1,543 um²) and pins four tracks
  apart, but needs 25 banks (33 macros) and 1,275 signal pins against 1,104.
* ``fakeregfile_64x64`` and ``fakeregfile_32x46`` are 1R1W shapes, not
  single-port ones. ``fakeregfile_64x64`` would also need eight banks, and it
  is smaller (1,873 um²), but it has 208 pins against 138, and each 1R1W macro
  counts 1.4 mW in the specification's power figures against 1.0 mW.
  ``fakeregfile_32x46`` is too shallow for 64 slots.
* ``fakeram7_256x34`` (8,704 bits), ``fakeram7_2048x39`` and
  ``fakeram7_256x256`` are larger than 8 Kbit.

Sixteen macros still crowd the engine. Three floorplans with the context banks
in the middle of the engine left the buses that cross it too few tracks
(engine-route-1 to 3), and the banks now stand in two columns along the west
and east edges under the filter banks (*Plan*, "Engine").

Slot mapping
------------

Slot ``s`` (0 to 63) is word ``s`` of every bank, so all eight banks share
one 7-bit address ``{0, s}`` and words 64 to 127 are never addressed. All
eight are enabled together for an expansion read, and the slot's 512 bits
arrive one cycle later, at the edge that registers stage 2, as with the old
store. The beam's 448 bits are packed with entry ``k`` in bits
``[28k+27 : 28k]`` (index in ``[19:0]``, distance in ``[26:20]``, expanded flag
in bit 27) and laid across banks 1 to 7 in order, so some entries straddle two
banks.

====== ===================== ==============================================
bank   instance              contents of word ``s``
====== ===================== ==============================================
0      ``u_code_bank``       query code of slot ``s``
1      ``g_beam_bank[1]``    beam bits 0 to 63: entries 0 and 1, entry 2 bits 0 to 7
2      ``g_beam_bank[2]``    beam bits 64 to 127: entry 2 bits 8 to 27, entry 3, entry 4 bits 0 to 15
3      ``g_beam_bank[3]``    beam bits 128 to 191: entry 4 bits 16 to 27, entry 5, entry 6 bits 0 to 23
4      ``g_beam_bank[4]``    beam bits 192 to 255: entry 6 bits 24 to 27, entries 7 and 8, entry 9 bits 0 to 3
5      ``g_beam_bank[5]``    beam bits 256 to 319: entry 9 bits 4 to 27, entry 10, entry 11 bits 0 to 11
6      ``g_beam_bank[6]``    beam bits 320 to 383: entry 11 bits 12 to 27, entry 12, entry 13 bits 0 to 19
7      ``g_beam_bank[7]``    beam bits 384 to 447: entry 13 bits 20 to 27, entries 14 and 15
====== ===================== ==============================================

The code bank and the beam banks have separate enables and write strobes. A
code write from the load buffer enables and writes bank 0 alone, and a
write-back enables and writes banks 1 to 7 alone. An expansion read and a
drain read enable all eight banks or banks 1 to 7. Because the banks share
one address, no access reaches two slots at once, which is one of the
conditions under which the old store can make the same accesses (see `Model
of the old store`_).

Model of the old store
----------------------

The old configuration is modelled in tb/legacy/ for the testbench only. Two
behavioural single-port macros of 64 words of 256 bits (``gse_legacy_ram_64x256``)
read in one cycle and hold their output through writes and idle cycles, as
the project's model of ``fakeram7_128x64`` does. Lane ``l`` of the 512-bit word
is bank ``l`` of the engine, so the low macro holds the code and beam bits 0
to 191, and the high macro the rest.

``gse_legacy_context_store`` is bound into every engine. It takes the inputs of
all eight bank instances and makes one access of the whole word for them: a
read when any lane reads and a write when any lane writes. The legacy build
replaces ``gse_context_bank`` by a module with the same ports that returns its
own lane of that word and ignores its own inputs. The engine's RTL is the same
in both builds.

The old store cannot make some accesses that the eight banks can. The model
prints a ``LEGACY FAIL`` line when lanes read and write at one edge, when
enabled lanes differ in address, and when an address lies above slot 63. None
occurs in any run below, which confirms that the port schedule of *Plan*,
"Port schedule", fits the old store.

One access needs a rule of its own. The 64x256 macros have no write mask, so a
write-back rewrites the code with the beam. The engine's code bank is not
written at a write-back, and its write data is then the head of the load
buffer, which would overwrite the slot's code. The old configuration therefore
needs the slot's code carried from the expansion's read to its write-back,
nine cycles later. The model stands in for that carry with the code of each
read, and prints a ``LEGACY FAIL`` line if a write-back has no read of the same
slot nine cycles before. Without the carry the traces differ (see `Results`_).
A code write rewrites the beam with whatever the beam lanes carry, which the
slot's empty flag hides until its first write-back.

Trace comparison
----------------

``scripts/rebank/compare_traces.py`` builds the cluster testbench twice with
Verilator, with the options of the bench build and the file lists of
designs/gse_cluster.json: once with rtl/gse_context_bank.sv and the model of
``fakeram7_128x64``, once with tb/legacy/ in their place. A trace module is
bound into ``gse_cluster`` and one into every ``gse_engine``. At every rising
edge of ``core_clk`` each writes a line for every port whose value differs from
the previous edge, every input and output but ``core_clk`` itself, so each
trace holds the value of every port at every edge. Both builds run the same
bench run with ``+verilator+seed+1``. The traces must be identical in every
scope, and otherwise the script prints the first differing edge, the scope and
the port, with both values. A run that does not finish, a trace without its
end line, an unparsed line or a ``LEGACY FAIL`` line fails the comparison.
Each ``--test`` names a bench run, and the workload is run when none is given::

   python3 scripts/rebank/compare_traces.py --out build/rebank/NAME --test workload --test drain

The engine traces also log each expansion that issues a request, which splits
the hop figures below. The trace modules and the bindings are in
scripts/rebank/ and are compiled only in these two builds.

Results
-------

The comparison was run as rebank-traces-1 on the nine runs of the testbench
(*Verification*, "Runs"), as rebank-traces-2 after the top's request slice was
added, and as rebank-traces-3 after it was taken out again. Each time the
traces of the rebanked and the old store are identical in all seven scopes of
every run, and every run passes the testbench's own checks in both builds. No
``LEGACY FAIL`` line was printed. The cycle counts below are those of
rebank-traces-3. That run preceded the change of the top's result stage to a
one-gate select (commit ``adfbc43``, *Plan*, "RTL freeze"), and the comparison
has not been repeated on the RTL since. The engine's RTL is the one that
rebank-traces-2 and rebank-traces-3 ran.

============= ============== ====================================================
bench run     cycles         traces
============= ============== ====================================================
workload      24,344         identical, load ramp, window and wind-down
directed      5,208          identical
drain         9,264          identical, result port held for 1,000 cycles, so
                             slots drain
fairness      11,662         identical
deadlock      7,472          identical
registers     9,352          identical
core_reset    5,076          identical
csr_reset     5,800          identical
reset_length  23,964         identical
============= ============== ====================================================

The comparison fails on a faulty model of the old store. Each fault below was
put into a copy of tb/legacy/ and run on the workload (run record
rebank-traces).

=================================== =========================================================
fault in the old store's model      first difference
=================================== =========================================================
two-cycle read                      edge 85, ``row_req_data``
one stored bit inverted in slot 5   edge 656, ``row_req_data``
no code carried to the write-back   edge 121, ``row_req_data``
=================================== =========================================================

Gate-level comparison
---------------------

``scripts/rebank/gate_traces.py`` replays the old store's RTL run at the
ports of the gate-level cluster and compares the two port traces edge by
edge. The engine traces are left out, because the engines' internal signals
do not exist in a netlist.

The legacy bench is the legacy build above with the cluster's trace alone. It
runs each bench run with ``+verilator+seed+1`` and must pass the testbench.
Its trace holds every port of ``gse_cluster`` at every ``core_clk`` edge, so the
lines of the input ports are the stimulus, the resets, ``scan_mode`` and
``scan_enable`` included. The replay harness
(``scripts/rebank/gse_cluster_replay.sv``) drives ``core_clk`` with the
testbench's period and duty cycle, applies the inputs of each edge at the
falling edge before it, and records the ports through the same trace module.
It runs exactly as many edges as the legacy run. Because the testbench's
models react only to the cluster's outputs, the replayed inputs are those
that the testbench would have produced for as long as the outputs agree, so
the first output difference is the first real difference. The testbench's
own checks on the netlists are the sign-off command's gatesim check, and this
script does not repeat them.

The harness is built twice: on the rebanked RTL, with the file list of
designs/gse_cluster.json, and on the netlists. Each build is replayed from
three power-up states: every variable at 0, and random values from two
seeds (``+verilator+rand+reset+2`` with ``+verilator+seed+1`` and ``+2``). The
design's assertions are enabled from the first compared edge, as the
testbench enables them after its first reset. Every replay must match the
legacy trace as follows, and a build or a replay that fails fails the
comparison.

* Input ports must be equal at every edge, which checks the replay itself.
* Output ports are compared from the first edge at which no register of the
  cluster is held in reset, and not before it.
* The payloads ``result_id``, ``result_index``, ``result_distance``,
  ``axil_bresp``, ``axil_rdata``, ``axil_rresp`` and each engine's 26 bits of
  ``row_req_data`` are compared only at edges at which their ``valid`` is
  high. Their registers have no reset and keep the power-up value until the
  first load. From a random power-up (seed 1) the RTL's result payload
  differs until edge 897, although every ``valid`` and ``ready`` agrees from
  edge 7.
* ``scan_out`` is left out for netlists with scan flip-flops. In operation it
  carries the last flip-flop of each chain, while the RTL holds it low until
  scan is inserted (*Interface*, "Ports of gse_cluster"). The chains are
  left to the scan shift simulation (``make scan-shift``).

The first compared edge follows from the reset pins in the legacy trace and
the rules below. Edge ``n`` is the ``n + 1``-th rising edge of ``core_clk``,
and a pin is seen at the first edge that samples its new level.

=================================== ================================================= ========
event                               rule                                              workload
=================================== ================================================= ========
``core_rst_n`` seen high            from the trace                                    18
core registers out of reset         pin edge + 9                                      27
``csr_rst_n`` seen high             from the trace                                    30
csr registers out of reset          third ``csr_clk`` edge at or after pin edge + 2   37
first compared edge                 the later of the two                              37
=================================== ================================================= ========

The core rule waits nine edges. The RTL needs four: the two stages of
``u_core_reset_sync``, an engine's boundary register ``engine_reset_n`` and
the engine's own ``local_reset_n``, so every core register is out of reset
from pin edge + 4 and the rule is later than it needs to be. The csr reset
passes the two stages of ``u_csr_reset_sync`` on ``core_clk`` and then
``csr_stage_reset_n`` and ``csr_reset_n`` on ``csr_clk``, whose rising edges
are the edges at which the trace shows ``csr_phase`` high (33, 35 and 37 in
the workload). Edges 0 to 36 are therefore skipped, and the workload's first
AXI4-Lite access and first
query follow at edges 38 and 45. The edge comes from the reset sequence and
not from the results, and it is later than the power-up state needs: the RTL
replays from a random power-up agree from edge 6 or 7, and the netlist
replays from edges 2 to 22.

The script simulates copies of the netlists with the following changes.

* Fillers, tap cells and decaps are left out.
* LVT and SLVT cells take the kit's model of the RVT cell of the same name,
  because the kit has Verilog models of RVT cells only.
* Flip-flops, latches and clock gates take behavioural models written by the
  script. The kit builds them on user-defined primitives, which Verilator
  expands at every instance (1.6 GB for 10,000 flip-flops and 10,000 gates,
  against 0.3 GB with a behavioural flip-flop). Before each build every model
  in use is simulated beside the kit's own model for 20,000 random steps, and
  a difference fails the comparison.
* With ``--fault PORT[BIT]`` the top netlist is wrapped so that this output
  bit is inverted at the port, to check the comparison.

The engine is compiled once as a hierarchical block and instantiated six
times. With the six synthesized engines flattened into an RTL top, Verilator
passed 6 GB and the build was stopped.

``make rebank-gates`` replays the nine bench runs of ``make rebank`` on the
final netlists of both levels, and other netlists are given as arguments::

   python3 scripts/rebank/gate_traces.py --out build/rebank/NAME --test workload TOP_NETLIST ENGINE_NETLIST

All nine runs were replayed on the synthesized netlists (rebank-gates-2).
The first compared edge is 37 in eight of them and 29 in ``reset_length``,
whose first core reset is eight cycles shorter. In the workload 24,307 of
24,344 edges are compared.

=============================================== ====================== ==========================================
replay                                          power-up               result in every bench run
=============================================== ====================== ==========================================
rebanked RTL                                    0                      identical from edge 0
rebanked RTL                                    random, seeds 1 and 2  identical from the first compared edge
synthesized top and engine                      0, random              identical from the first compared edge
synthesized, ``row_req_data[20]`` inverted      0, random              workload: first difference at edge 53
top and engine after clock tree synthesis       0, random              identical from the first compared edge
routed top, engine after clock tree synthesis   0, random              identical from the first compared edge
=============================================== ====================== ==========================================

At edge 53 engine 0 sends its first row request, whose slot tag bit 0 the
fault inverts. The netlists after clock tree synthesis were written from
``4_cts.odb`` of both levels by OpenROAD (``write_verilog`` without fillers,
tap cells and decaps) and carry scan flip-flops (``SDFHx1``, with
``scan_enable`` held low at the top's port) and clock buffers. The routed
top's netlist was written from ``5_route.odb`` in the same way. The engine's
routed netlist and the final netlists have not been replayed.

Hop figures
-----------

A hop runs from a row transfer to the transfer of the same slot's next row
request. Counted in ``core_clk`` edges after the row transfer at edge 0, the
RTL gives the following stages. The engine has no stall between edge 0 and
edge 8, so only the request's wait at the row request port can lengthen a
hop.

====== ============================================================================
edge   registers loaded at this edge
====== ============================================================================
0      row registers in the north band (``stage0_*``)
1      context read of the slot in all eight banks; stale check, duplicate
       compare and entry lookup (``stage1_*``); first filter read
2      code XOR and partial counts behind the context read; beam with the empty
       override; entry drop (``stage2_*``); second filter read
3      distances and beam drop (``stage3_*``)
4      filter test and sort keys (``stage4_*``)
5      sort layers one and two; merge compares (``stage5_nearer``)
6      sort layers three and four and the best survivor; counts, expansion count,
       first unexpanded entry (``stage6_*``)
7      sort layers five and six; limit and best-survivor compares (``stage7_*``)
8      issue: the request enters the request port stage
9      request transfer, with ``row_req_ready`` high
====== ============================================================================

The workload run of rebank-traces-3 measures this at the cluster's ports, from
the reference build's traces, with every hop of the run counted, ramp-up
included. The testbench's own figure covers its 20,000-cycle window.
rebank-traces-1 measured the same figures, and rebank-traces-2, with the
request slice, 10 cycles in every hop.

=========================================== ============== =============
figure                                      measured       bound
=========================================== ============== =============
``hop_max_cycles`` (testbench, window)      9              12
hops in the whole run                       65,491         none
longest hop, whole run                      9              12
row transfer to issue                       8 in every hop
issue to request transfer                   1 in every hop
=========================================== ============== =============

Every hop takes 9 cycles, because ``row_req_ready`` is always high in the
workload and the request port stage is loaded directly when the queue is
empty. This leaves 3 cycles of the bound for register stages that timing
closure may add, such as a register at the context banks' outputs. The old
store gives the same figures, since its traces are identical.

Cost of the change
------------------

No run was made on the old configuration, because its shape is withdrawn.
The differences below therefore come from the kit's LEF, the specification's
power figures and the trace comparison, and the figures measured since are
those of the rebanked design alone.

================================= ===================== ===================== =======================================================
figure                            2 ``fakeram7_64x256`` 8 ``fakeram7_128x64`` source
================================= ===================== ===================== =======================================================
macros an engine, in the cluster  10, 60                16, 96                `Macro choice`_
context macro area an engine      3,112 um²             2,889 um²             the kit's LEF
macro area an engine              5,359 um²             5,136 um²             the kit's LEF, and 5,136 um² in engine-eco-6's sign-off
context signal pins an engine     1,042                 1,104                 the kit's LEF
context macro power an engine     2.0 mW                8.0 mW                the specification's 1.0 mW a single-port macro
macro power of the cluster        79.2 mW               115.2 mW              the same, with 1.4 mW a 1R1W macro
hop, row transfer to next request 9 cycles              9 cycles              rebank-traces-3, both builds
================================= ===================== ===================== =======================================================

The following figures were measured on the rebanked design. Power and IR drop rest on the
macros' typical-only Liberty models and the specification's per-macro power,
so they are estimates.

=================================== =============================================== ==================================
figure                              value                                           run
=================================== =============================================== ==================================
engine outline                      105 x 264.6 um (27,783 um²)                     engine-place-6, the floorplan
                                                                                    under engine-eco-6
engine cells at sign-off            11,482 um², utilization 61.1%                   engine-eco-6, sign-off
engine power, workload at TT        129.3 mW, of which 92.9 mW in the macros        engine-eco-6, sign-off (estimate)
                                    (Liberty models and the specification's
                                    figures)
cluster power, workload at TT       788.9 mW, 775.9 mW of it in the six engines     top-route-13, sign-off (estimate)
static IR drop inside an engine     0.857% on VDD, 0.852% on VSS (limit 1%)         engine-eco-6, sign-off (estimate)
static IR drop in the top's grid    1.81% on VDD, 1.47% on VSS (limit 2%)           top-route-13, sign-off (estimate)
hop, testbench window               9 cycles (bound 12)                             engine-eco-6, sign-off bench
=================================== =============================================== ==================================

The rebank saved 223 um² of macro area an engine and cost six macros, 62
signal pins and, by the specification's figures, 6.0 mW an engine (36 mW for
the cluster). It cost no hop cycle, because the context read still takes one
cycle and closure added no register stage at the banks' outputs, so the three
cycles of margin under the bound are unused. The IR drop of the rebanked design is
within both levels' shares of the 3% limit, and no figure separates the six
added macros' part of it.

