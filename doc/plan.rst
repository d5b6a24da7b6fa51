Plan
====

Mica-GSE is a binary-code graph search cluster. A query brings a 64-bit
sign-bit code and an entry node, and the cluster walks a proximity graph held
in the chip's graph memory, keeping for each query the 16 nodes whose codes lie
nearest the query code in Hamming distance. The chip carries 16 clusters. Each
cluster holds six identical search engines under one top and closes at 1.1 GHz
(909 ps) at the slow corner of ASAP7 (SS, 0.63 V, 100 C, 5% OCV). What is seen
at the ports and registers, including the search function itself, is specified
in *Interface*. This page specifies how the cluster is built to give it.

Levels and names
----------------

=============== ============================ ========================= ============================================
module          instances                    cells at synthesis        macros
=============== ============================ ========================= ============================================
``gse_engine``  6, ``u_engine_0`` to ``_5``  65,074 each               8 ``fakeram7_128x64``, 8 ``fakeregfile_128x64``
``gse_cluster`` 1 (top)                      27,305 of its own         6 hardened ``gse_engine``
=============== ============================ ========================= ============================================

The engine is hardened once and placed six times. The modes are ``func`` and
``shift``. ``core_clk`` is a port, and ``csr_clk`` is generated inside the top.
The withdrawn context shape ``fakeram7_64x256`` appears in no netlist of either
level, and every netlist is checked for it.

The cell counts are those of synthesis, before scan insertion and hold repair.
The engine's first synthesis gave 85,135 cells (engine-synth-1), which keeps
the beam depth at 16 (see `Beam depth`_). The synthesis under the final engine
is that of engine-place-6: 65,074 cells with 11,742 flip-flops, 14,007 um² with
the macros. engine-route-11 was placed and routed from it, and engine-eco-6,
the final engine database, is an ECO on engine-route-11. An earlier synthesis
of the same pipeline gave 65,073 cells with 11,752 flip-flops
(engine-place-4). The top's own logic is 27,305 cells with 7,774 flip-flops,
from the synthesis of top-route-13 on engine-eco-6's views. The top was
about 21,000 cells at top-place-1, which was synthesized before each result
stage was given a 448-bit skid register to pass one result a cycle.

Size by unit
~~~~~~~~~~~~

The engine is 2.6 times the specification's estimate of 25,000 cells, and the
top 2.7 times its estimate of 10,000. The tables below count the two
synthesized netlists by unit: ``results/asap7/gse_engine/base/1_2_yosys.v`` of
the engine's flow (engine-place-6's synthesis, under engine-route-11 and
engine-eco-6) and ``results/asap7/gse_cluster/base/1_2_yosys.v`` of the top's
flow (top-route-13). Both are printed by ``scripts/size_table.py``::

   python3 scripts/size_table.py build/flow_engine/results/asap7/gse_engine/base/1_2_yosys.v \
       --top gse_engine --synthesis-log build/flow_engine/logs/asap7/gse_engine/base/1_synth.log

Registers, clock gates and macros are counted by instance name. Synthesis
flattens each level, so a combinational cell is counted with the nearest
register, macro or output port that it feeds, and logic at a macro's inputs
with the unit around its wrapper (the visited filter for the filter banks, the
port schedule for the context banks). The flip-flop counts are exact, while the
cell counts of neighbouring units depend on the rule. Counting the logic at
the filter banks' inputs with the registers that drive it instead moves about
1,400 cells from the visited filter to the lane and stage registers. Areas are
the Liberty areas of the cells in the netlist (LVT logic and flip-flops, RVT
clock gates) and of the macros. The macros' Liberty areas (344 um² for ``fakeram7_128x64`` and
275 um² for ``fakeregfile_128x64``) are smaller than their LEF outlines of 361
and 281 um², which the floorplan uses.

=============================== ====== ========== ====== ========== =============
unit                            cells  flip-flops macros area (um²) share of area
=============================== ====== ========== ====== ========== =============
context banks                   0      0          8      2,752      19.6%
filter banks                    0      0          8      2,202      15.7%
visited filter                  17,493 2,414             2,441      17.4%
slot table                      5,986  2,959             1,146      8.2%
row registers (stage 0)         687    685               200        1.4%
scorer                          3,571  440               562        4.0%
beam registers (stages 2, 4, 6) 3,205  1,344             504        3.6%
beam match                      3,392  8                 501        3.6%
sorter                          2,070  242               249        1.8%
merge counts (stages 5 to 7)    2,230  328               296        2.1%
merge and stage 8               7,737  454               905        6.5%
request queue                   5,710  902               684        4.9%
result buffer                   5,590  904               641        4.6%
load buffer                     618    287               116        0.8%
lane and stage registers        5,500  757               712        5.1%
port schedule and control       1,285  18                96         0.7%
total                           65,074 11,742     16     14,007     100%
=============================== ====== ========== ====== ========== =============

The flip-flops account for most of the difference. The 11,742 flip-flops are
almost half of the estimate by themselves, and each of them holds state that
the hop schedule or the slot bookkeeping needs. The large shares have the
following causes.

* Visited filter (17,493 cells, 2,414 flip-flops). It holds 1,024 word valid
  bits (32 words for each of 32 filters) with their 32-to-1 selects, the
  64-bit word of each of the eight lanes (512), and the claims and bit
  positions of the lanes at stages 1 and 2. Each of the eight banks also gets
  a 64-bit write word and a 64-bit mask from the lanes that share its words.
* Merge and stage 8 (7,737 cells, 454 flip-flops). Each of the 16 merged
  entries is selected from the 16 old and 8 new entries by the counts, 28 bits
  wide, and stage 8 registers the 448-bit merged beam for the write-back and
  the result buffer.
* Slot table (5,986 cells, 2,959 flip-flops). The per-slot registers of 64
  slots are the entry index (1,280), the query ID (1,024), the state (192) and
  the outstanding, empty and newly set flags (192), and the expansion counts
  add 256. Three 64-to-1 lookups (entry index, query ID, empty flag) run
  every cycle.
* Request queue (5,710 cells, 902 flip-flops). It has 32 entries of 26 bits
  (832), one for each active slot so that it is never full, and a 32-to-1
  output select.
* Result buffer (5,590 cells, 904 flip-flops). Two 448-bit entries.
* Beam registers (3,205 cells, 1,344 flip-flops). The 448-bit beam is
  registered at stages 2, 4 and 6, so that the merge at stage 8 has the beam
  without a second context read.
* Lane and stage registers (5,500 cells, 757 flip-flops). Index, slot, key,
  drop and event bits of the eight lanes at stages 1 to 7.
* Scorer and beam match (6,963 cells, 448 flip-flops). Eight 64-bit
  XOR-popcounts with their 384 partial counts registered at stage 2, and 128
  compares of 20-bit indices (eight lanes against 16 beam entries).

The macros take 35% of the engine's area at synthesis and the filter about
17%. Scan insertion, clock tree and hold repair add cells after synthesis,
and the routed engine's size is recorded in runs/.

===================== ====== ========== ======= ========== =============
unit                  cells  flip-flops engines area (um²) share of area
===================== ====== ========== ======= ========== =============
engines               0      0          6       98,606     96.1%
result stages         17,942 5,415              2,667      2.6%
dispatch stages       1,495  626                230        0.2%
statistics counters   6,003  1,218              816        0.8%
dispatch              419    63                 54         0.1%
control registers     560    105                71         0.1%
query intake          473    202                84         0.1%
clock divider         3      1                  1          0.0%
reset synchronizers   6      4                  1          0.0%
other strip registers 404    140                59         0.1%
total                 27,305 7,774      6       102,588    100%
===================== ====== ========== ======= ========== =============

The engines' row is the area of their Liberty view (engine-eco-6's placed
cells and macros). In the top's own logic the result stages are the largest
share. Each of the six stages holds a 448-bit output register and a 448-bit
skid register (5,376 flip-flops in all), so that the chain passes one result a
cycle, and selects between its engine and the traffic from the east. The
statistics counters are five 32-bit counters for each engine and a 32-bit read
chain (1,152 flip-flops), and the dispatch stages carry the 100-bit query east
(600).

Slots
-----

Each engine has 64 slots, and a query occupies one slot from its load to its
result. The slot tag on the row port is the slot number. At most 32 slots are
active at a time, because an active slot owns one of the 32 visited filters,
and filter ``f`` is shared by slots ``f`` and ``f + 32``.

=========== ======================================================== ===========================================
state       meaning                                                  leaves when
=========== ======================================================== ===========================================
free        holds no query                                           a load is accepted for it (loading)
loading     its code waits in the load buffer                        the code is written (waiting)
waiting     code written, partner slot active                        the partner is not active (active)
active      owns its filter, has at most one row request outstanding it finishes (free, or draining)
draining    finished while the result buffer was full                its beam is read into the buffer (free)
=========== ======================================================== ===========================================

A load is given the lowest-numbered free slot whose partner is free or
draining, and otherwise the lowest-numbered free slot. A slot becomes active
when its code is written if its partner is not active then, and otherwise when
the partner finishes. The query ID and the entry index of every slot (16 and 20
bits), its state, its 8-bit expansion count, an empty flag and an outstanding
bit are held in flip-flops. The empty flag makes the slot's beam read as 16
empty entries (index 0, distance 127, expanded flag set) until its first
write-back, so that no beam is written at load. The empty entry is excluded
from the beam-index compare, and at the result port distance 127 means that
the entry holds no candidate.

On activation the slot clears its filter (`Visited filter`_), sets its
expansion count to zero and puts its first row request, for the entry node,
into the request queue.

Expansion pipeline
------------------

Each row accepted for an active slot is one expansion. The hop bound of 12
cycles, from a row transfer to the transfer of the same slot's next row
request (*Interface*, "Rows"), is met by the stages below, counted in
``core_clk`` edges after the row transfer at edge 0.

====== ========================================================================================
edge   work in the cycle that ends at this edge
====== ========================================================================================
0      row transfer; the eight indices and codes and the slot tag are registered in the north band
1      context read at address ``{0, slot}``; eight index hashes and the claims of the first
       word of each filter bank; first filter read; stale check; compare of the eight
       indices with each other; lookup of the slot's entry index
2      XOR with the query code and 4-bit partial counts, behind the context read; beam
       registered with the empty override; entry drop; claims of the second word of each
       filter bank; second filter read
3      popcount into eight distances; beam drop (16 x 8 index compares); bits set by lower
       lanes on the same word; masked filter writes of the first words
4      filter test and hit of each lane; sort keys, distance and lane, with dropped lanes at
       distance 127; masked filter writes of the second words
5 to 7 bitonic sort, two compare-exchange layers a cycle; beside it the best survivor, the
       old beam's first unexpanded entry, the expansion count and the limit compare, and
       the number of new entries nearer than each beam entry, compared from the unsorted
       keys (registered at edge 5), counted at edge 6 and carried to the merge
8      merge of the sorted survivors into the beam by those counts; issue or finish decision;
       the request is written straight into the request port stage
9      row request transfer, when ``row_req_ready`` is high
10     beam write-back
====== ========================================================================================

The request transfer at edge 9 is hop 9 of 12, and the workload run measured a
longest hop of 9 cycles (*Verification*, "Results"). The three cycles left are
for register stages that timing closure may add. Every added stage is counted
against this margin, since the bound leaves no room beyond it.

The context banks' outputs pass through the XOR and the partial counts before
they are registered at edge 2. The kit's SRAM models give a clock-to-output of
218 ps and a setup of 50 ps at the typical corner only, so the slack of these
paths at the slow corner is an estimate, and a register directly at the macro
outputs is the first use of the margin.

The beam is written back at edge 10, the first write edge after the issue
stage. A slot's next row cannot be accepted before edge 10 and is read at
edge 11 at the earliest, so a slot never reads a beam that is still being
written, and the pipeline has no bypass. Likewise a filter's set bits are
written at edges 3 and 4, two edges after their reads, all before the slot can
finish at edge 8 and long before the slot's next read of that filter.

A finishing expansion does not issue a request. Its result (the query ID and
the 16 merged entries) goes from the merge output into the two-entry result
buffer when that has room, and the beam is then not written back. When the
buffer is full, the beam is written back at edge 10 and the slot waits in the
draining state.

A lane dropped for any reason takes distance 127 in its sort key and sorts
last, and it is never counted as nearer than a beam entry. The distance of a
lane is 7 bits (0 to 64), and an empty beam entry carries 127, so it sorts
after every candidate. Ties in distance go to the lower lane.

Context store
-------------

The context of a slot is 512 bits: the query code and the 16 beam entries of
28 bits (20-bit index, 7-bit distance, expanded flag). It is held in eight
single-port ``fakeram7_128x64`` banks behind the wrapper
``gse_context_bank``. Bank 0 holds the code, banks 1 to 7 hold the beam,
and all eight are read at the slot's address in one cycle. Slots use addresses
0 to 63, and the upper half of every bank is unused.

Macro choice
~~~~~~~~~~~~

The released single-port shapes of 8 Kbit or less that can give 512 bits in one
read are compared below. Sizes are from the kit's LEF.

=================== ========== ================= ================ ========================================
shape               banks      size (um)         area (um²)       pins on the pin edge
=================== ========== ================= ================ ========================================
``fakeram7_128x64`` 8          16.72 x 21.6      2,889            138 on 21.6 um, 0.156 um apart
``fakeram7_256x32`` 16         8.36 x 42.0       5,618            75 on 42.0 um
``fakeram7_64x28``  19         14.63 x 6.0       1,668            65 on 6.0 um, 0.092 um apart
=================== ========== ================= ================ ========================================

``fakeram7_128x64`` is chosen. It gives the fewest macros, and so the fewest pin
channels and hold-buffer groups. ``fakeram7_64x28`` would be smaller and fully
used, but 19 banks of it would bring the engine to 27 macros, and its pins lie
closer than two M4 tracks (0.096 um), which the starting utilization cannot
afford around 27 macros. ``fakeram7_256x32`` doubles both count and area. Every
memory shape of the kit, the slot mapping and the cost of the change are
recorded in *Context store rebank*.

Port schedule
~~~~~~~~~~~~~

The context port is shared by expansion reads, write-backs, query loads and
drain reads. Cycles are counted as even and odd from the core reset. Reads
take place at the edges that end even cycles and writes at the edges that end
odd cycles, and rows are accepted only at the edges that begin even cycles.

===================== ==========================================================================
edge ending           use of the context port, first that applies
===================== ==========================================================================
an even cycle         read for the row accepted at the start of the cycle;
                      otherwise a drain read; otherwise a load write under the load rule below
an odd cycle          write-back of the expansion issued two edges before;
                      otherwise a load write from the load buffer
===================== ==========================================================================

Loads. A query's code waits in the four-entry load buffer and is written at an
odd-cycle edge with no write-back. A finishing expansion whose result goes to
the result buffer leaves such an edge free, so in steady traffic every load
follows a finish and costs no expansion. At ramp-up this is not enough. With
40 cycles of graph memory latency, 26 active slots fill every row opportunity
and their write-backs fill every odd cycle, and without a further rule the
engine would stay at 26 active slots. So while the engine is filling and a
code waits in the load buffer, the engine may hold ``row_ready`` low for one
row opportunity and write the code at the even-cycle edge that this frees. The
engine is filling from reset, and again whenever fewer than 32 slots hold
written codes (waiting, active or draining), until 48 slots hold them. The
hysteresis matters: an engine fed without pause settles at about 48 written
codes, because past 48 its codes are written only in cycles that finishes
free, and at every finish the count steps to 47 for a few cycles before the
next code is written. A plain threshold at 48 would let a waiting code take
a row at such a finish, before the cycle that the finish frees comes round. A code is written with its whole 64-bit word, and the
beam banks are not written at load because the empty flag covers them.

Drains. As soon as the result buffer has room and a slot is draining, the
engine holds ``row_ready`` low for one row opportunity and reads that slot's
beam into the result buffer at the even-cycle edge that this frees. A drain
read comes before a load write. A draining slot therefore waits only for the
result port, never for a gap in row traffic.

Old configuration
~~~~~~~~~~~~~~~~~

The previous context store held a slot in one 512-bit word across two
``fakeram7_64x256`` single-port macros, so that every access reads or writes
both. The schedule above needs no access that this store could not make. A
code write writes the whole word there, with a beam that the empty flag
ignores. A behavioral model of that store can therefore replace the eight
banks under the same control logic, and the sustained workload must then give
cycle-identical traces at every port of the cluster. A write-back there
rewrites the code as well, since the macros have no write mask, so that
configuration carried the slot's code from the read to the write-back. The
comparison is recorded in *Context store rebank*: the traces are identical in
all nine testbench runs (rebank-traces-1 to 3).

Visited filter
--------------

Each engine has eight 1R1W ``fakeregfile_128x64`` banks with bit mask, behind
the wrapper ``gse_filter_bank``. Filter ``f`` (0 to 31) is 2 Kbit, held as four
64-bit words in each of the eight banks at address ``{f, word}``. The hash,
the word claims and the test rule are given in *Interface*, "Visited filter".

Each bank gives one read and one write a cycle, so in the two-cycle window of
one expansion a bank serves two different words. The first claimed word of
each bank is read at edge 1 and the second at edge 2, and the bits of their
tested lanes are set by masked writes at edges 3 and 4. The next expansion uses
the same banks two edges later, so reads and writes of successive expansions
never meet on a port. Lanes that share a word share its read and its write,
and a lane sees the bits of lower tested lanes on the same word before its own
test.

A lane whose bank already serves two other words is an overflow lane. It is
passed untested and unset, and costs no cycle. With uniform hashing about 3%
of neighbors overflow, and 22% of expansions have at least one overflow lane.
Dropping these lanes instead would remove the same graph edges in every query,
because the bank and the lane order depend only on the row. The engine
reports each row's overflow lanes on ``event_filter_overflows``, and the
workload run reports their share.

Three compares keep the merge exact for lanes that the filter did not catch.
The eight indices of a row are compared with each other, and a lane equal to a
lower lane is dropped whether or not the filter tested it. Without this, a
neighbor repeated in one row whose bank already served two words would enter
the beam twice, since both copies pass untested. A lane equal to the slot's
entry index is dropped, because the entry node is never scored. A lane equal
to the index of a non-empty beam entry is dropped. A node seen before that is
not in the beam was no better than the worst entry of a full beam, which never
rises, so it cannot enter again.

A filter is cleared when its slot becomes active, by clearing one valid bit for
each of its 32 words. The 1,024 valid bits are flip-flops. A word read while
its valid bit is clear counts as zero, and its next write writes the whole
word and sets the bit.

Row flow control
----------------

Each slot has at most one row request outstanding, and a 64-bit outstanding
vector records which. A request is outstanding from its issue edge, at which
it is written into the request queue or, while the queue is empty and the port
stage has room, straight into the port stage, until its row is accepted. A row
accepted at the issue edge itself finds no request outstanding. A row for a
slot with no request outstanding is accepted, dropped without effect and
reported on ``event_stale_row``.

The request queue has room for 32 requests, one for every active slot, so it
can never be full when a request enters it. Accepting a row never depends on
``row_req_ready``. This removes the deadlock in which the engine holds
``row_ready`` low because its requests cannot leave, while the graph memory
holds ``row_req_ready`` low because its rows cannot leave.

Requests leave through a two-entry port stage behind the queue. The stage is
refilled from the queue, or straight from the issue while the queue is empty,
whenever its valid bits show a free entry at the start of the cycle, so
``row_req_ready`` reaches only the stage's read pointer and its two valid
bits, and one free entry is enough for a request in every cycle. When the
queue is empty and ``row_req_ready`` is high, a request is written into the
port stage at its issue edge and leaves at the next, which the hop bound
counts on.

Top
---

The top holds the query intake, the slot dispatch, the result collection and
the control registers along a strip south of the engines.

The query intake registers the 100-bit query. The dispatch keeps a credit
counter for each engine, 64 at reset, and returns a credit when a result leaves
that engine. A query goes to the next enabled engine in round-robin order that
has a credit and can take a load. It travels east on a pipelined dispatch bus
and is taken at that engine's load port.

The dispatch bus never stops, because a load is sent only when the engine
cannot refuse it. The engine's ``load_ready`` is carried back along the strip
to the dispatch, and the dispatch keeps at most one load on the way to each
engine. A load is sent to an engine only on a ``load_ready`` value that was
sampled after its previous load arrived, so it always finds room in the
four-entry load buffer.

Result collection is a pipelined westward chain, so only one 448-bit bus runs
along the strip. At each engine a stage merges the engine's result with the
traffic from the east. When both wait, the stage alternates between them, and
once both have waited seven cycles in a row stage ``e`` gives the east input
``5 - e`` turns for each local turn (*Interface*, "Results"). Each stage holds
its output register and one skid register, takes a new result whenever the
skid register is empty, and so passes one result a cycle with its ready
coming from its own flip-flops. The engine's ``result_valid`` and
``result_more`` reach only flip-flops in the stage. A waiting register follows
``result_valid`` in the same cycles, predicted from ``result_more``
(*Interface*, "Ports of gse_engine"), and ``result_valid`` also steps the
share and contention counters. The data select and the clock-gate enables of
the stage's registers therefore come from flip-flops, and a result waits no
longer than with the select on the engine's valid. A stage that could take a result only every
second cycle held an engine's ``result_ready`` low long enough, now and then,
for its two-entry result buffer to fill as a query finished; that query then
drained and its beam read took a row (three rows in the 20,000-cycle workload
window, 2,999.85 expansions a thousand cycles). With the weighted share
applied from the first cycle of contention, an engine whose queries finished
in consecutive expansions waited up to five cycles for its turn, its result
buffer filled in the same way, and the workload lost a row with 10 of 200
seeds (2,999.95). Alternating until the contention has lasted seven cycles
removed the loss in 400 of 400 seeds and keeps every engine's sixth under
sustained back-pressure.

The control registers are on ``csr_clk`` (*Interface*, "Control registers").
The per-engine counters count the engines' event outputs on ``core_clk``, and
every transfer between the domains is a timed path of one ``core_clk`` period.

Clocks
------

``core_clk`` has a period of 909 ps. ``csr_clk`` is divided by two from it
inside the clock wrapper ``gse_clock_divider``, where one flip-flop enables a
clock gate on ``core_clk``, and the generated clock is declared on the gate's
output, so ``csr_clk`` is synchronous to ``core_clk``. The flip-flop toggles
while the core domain runs.
During a core reset it completes a high phase and then stays low, unless the
csr pin's ``core_clk`` synchronizer holds the csr reset as well. It then
toggles on, so that ``csr_clk`` clears ``csr_stage_reset_n``,
``csr_reset_n`` and the AXI4-Lite port's registers inside the core reset. The
core synchronizer's output forces the flip-flop high one edge before the
registered core reset is released, so the first edge after the release is a
``csr_clk`` rising edge (*Interface*, "Clocks"). ``csr_phase`` is the
flip-flop gated by the registered core reset, so it is high in the
``core_clk`` cycle before each ``csr_clk`` rising edge while the core domain
runs, and low throughout a core reset.

In shift mode ``scan_mode`` selects ``core_clk`` in the divider wrapper, so
every flip-flop shifts on ``core_clk`` at 10 ns. Shifting overwrites every
flip-flop on the chains, the divider's phase, ``CONTROL``,
``EXPANSION_LIMIT`` and the AXI4-Lite port's state among them, so leaving
shift mode requires both resets in the power-up order.

Clock gates are ``ICGx*`` cells behind the wrapper ``gse_clock_gate``, with
their test enable on ``scan_enable``.

Resets
------

Each domain has its own reset pin, and each is synchronized inside the top,
assertion and release alike, by a plain two-flop synchronizer with no
asynchronous clear. Every other flip-flop has a synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous one. The core reset's synchronizer
runs on ``core_clk``, and its output is loaded at the same edge into the
domain reset register (``core_reset_n``), into one reset register for each
engine position east of the first and into one boundary register for each
engine (``engine_reset_n``). A boundary register drives only its engine's
``core_rst_n`` and the gates of the load and result handshakes at the
engine's ports. Inside the engine the reset is registered once more, into a
local reset for its logic and a port reset for its port handshakes. Every copy
is kept from merging in synthesis. The whole core domain therefore enters and
leaves its reset together, the top one edge ahead of the engines' logic and
row ports. The csr reset's synchronizer runs on ``core_clk`` too, so that the
core domain and the divider see the csr reset whether or not ``csr_clk``
runs, and two ``csr_clk`` stages (``csr_reset_n`` the second) follow it.
While the synchronizer's output is low the core domain uses the reset values
of ``CONTROL`` and ``EXPANSION_LIMIT``, so the engine enables and the limit
are known from ``core_clk`` edge 3 after power-up. The registered reset drives
the domain's logic and gates every ``valid`` and ``ready`` that the domain
drives at a port, at the top and at the engines. In the cycle before the edge
at which a synchronous reset takes effect these signals are already low, so
no handshake completes at that edge, and none in the cycles that follow.

Assertion is synchronized as well as release. An asynchronous assertion could
cut a ``csr_clk`` high phase short during a core reset alone, and could change
a ``valid`` or ``ready`` inside a peer's setup window.

What a reset of one domain alone does, each port's window and each reset's
minimum length are given in *Interface*, "Resets". The windows and lengths
are derived as follows, with edge 1 the first edge that sees the pin's new
level. The synchronizer's output changes after edge 2, or after edge 3 where
its first flop misses the pin's first cycle. The top's registers and ports
follow it one register later (low from edge 4 after the pin falls through
edge 3 after it rises), and the engines' logic and row ports two registers
later (edge 5 through edge 4). A pin held low for ``N`` cycles of its clock
thus holds every reset register low at ``N - 1`` edges at least, and every
register needs one such edge.

``core_rst_n`` is held 8 cycles, which gives at least seven. One of them lets
the divider finish a high phase and stop. The rest covers the graph memory's
row channels, which are reset by the same pin. A pin of 8 cycles is low at
edges 1 to 8 and seen high again at edge 9. The row ports of every engine are
low from edge 5, or 6 with a late synchronizer, so they are quiet three or
four edges before edge 9, and they stay low through edge 12 or 13. A request
that an engine transfers after the pin falls is therefore transferred while
the pin is low, where the graph memory's reset drops it, and the next comes
at least four edges after the graph memory's reset has ended with the pin, so
no request of a cleared query reaches the graph memory after its reset
(*Integration*, "Graph memory").

``csr_rst_n`` is held 4 ``csr_clk`` rising edges, which gives at least three,
enough for the control registers and for abandoning an AXI4-Lite response.
These edges count only outside a core reset, where ``csr_phase`` shows them,
so a csr reset asserted with a core reset still holds when the core reset
ends. The AXI4-Lite handshakes are gated by ``csr_reset_n`` alone, so every
path to the AXI4-Lite outputs starts on ``csr_clk``, against which their
640 ps output budget is timed. The synchronizer's output changes after
``core_clk`` edge 2, and the first ``csr_clk`` rising edge that samples its
new level is ``csr_clk`` edge 2 in either phase of the divider.
``csr_stage_reset_n`` takes it at that edge and ``csr_reset_n`` at edge 3, so
the handshakes are low from ``csr_clk`` edge 4 after the pin falls through
edge 3 after it rises.

At power-up the two ``csr_clk`` stages, which have no reset, hold their
power-up values until ``csr_clk`` has loaded them. Were ``csr_clk`` stopped
through the core reset, no register that it clocks could hold a known value
at its first edge after the core reset, since it would not have run since
power-up, and no gate from
the ``core_clk`` side can hold the handshakes low without a ``core_clk`` path
to the AXI4-Lite outputs. The divider therefore runs ``csr_clk`` through a
core reset while the csr synchronizer holds the csr reset. Both synchronizers
hold their pins from ``core_clk`` edge 3, ``csr_reset_n`` takes the reset at
edge 5 or 6, and the port's registers take theirs at edge 7 or 8, inside the
8-cycle minimum of the core reset, so the csr domain is in reset before the
first ``csr_clk`` edge after the core reset. Before edge 4 the divider's
flip-flop and the registered core reset still hold power-up values, so
``csr_phase`` and the handshakes are undefined there (*Verification*, "Power-up
before edge 4").

At the release of the core reset the divider's flip-flop is forced high. If
it was toggling, ``csr_clk`` passes two consecutive ``core_clk`` pulses there
once. That happens only when the csr synchronizer held the csr reset at the
edge before. *Interface*, "Resets" has a csr reset that is low during a core
reset fall at least 8 ``core_clk`` cycles before the core pin rises and end
at least 12 after it, so at both pulses ``csr_stage_reset_n`` and
``csr_reset_n`` are low and stay low, every register behind them has its
reset value at its input, and the short cycle changes nothing; the four-state
reset simulation checks this at every short cycle it meets (*Verification*,
"csr_clk at a core release"), which the sign-off bench cannot, since it may not
reach inside the design. Without
a csr reset, ``csr_clk`` stops in a core reset and never gives a short cycle.

Scan
----

Scan uses ``SDFHx*`` flip-flops, swapped in by an odb script because
``scan_replace`` does not run on ASAP7. Each engine has eight chains. Top chain
``i`` runs from ``scan_in[i]`` through the top's own flip-flops and then
through chain ``i`` of engines 0 to 5, stitched by location, and ends at
``scan_out[i]``. The hand-over from one engine to the next crosses a channel of
the top, where hold repair covers the clock skew between engines. Chain
lengths follow from the flip-flop counts at scan insertion and are recorded in
runs/.

Floorplan
---------

The die is a long rectangle. The six engines stand in a row, engine 0 at the
west end, over a strip of top logic along the south edge. Each engine's row
ports sit on the die's north edge directly above that engine, in the graph
memory's bit order, and reach its north pins by straight vertical wires. The
west edge carries query, result, AXI4-Lite, ``csr_phase``, resets and scan.
``core_clk`` enters on M5 at the middle of the south edge, at x 344.988 um in
the channel between engines 2 and 3, and the clock divider stands beside the
pin.

Clock entry
~~~~~~~~~~~

The clock entry departs from the floorplan of the cluster's requirements,
which put ``core_clk`` at the southwest corner, where the chip's spine ends.
The entry was moved at closure. From the corner the trunk ran about 680 um to
every engine tap and brought the engines' clock pins to 455 to 483 ps at SS at
global routing, against the 330 ps then planned from the pin to a tap, and
the routed top measured 770.6 ps of ``core_clk`` insertion against the
specification's 595 ps (top-route-13, own-checks-13). From the middle of the
south edge every engine tap lies within about 330 um of the pin
(`Clocking`_).

The chip must therefore deliver ``core_clk`` at the pin, about 345 um along
the block's south edge from the spine's end, and the chip's other sinks are
clocked 595 ps after the spine's end. The block's insertion delay is measured
from its own pin: 501.5 ps at the latest register on the final top
(``make targets``, top-skew-1). At 0.45 to 0.84 ps/um the chip's route takes
155 to 290 ps, which puts the cluster's registers about 657 to 792 ps after
the spine's end, 62 to 197 ps after the chip's other sinks. The 595 ps is met
from the spine's end only if the chip delivers the clock at the pin within
about 93 ps of the spine's end (0.27 ps/um or less over the route). This is
open (row ``clock_entry_latency`` of
``signoff/pending``). It is limited by the top's trunk, which took 0.84 ps/um
at global routing (top-clock-14), and the next step is a faster repeated
trunk, whose segment delays are given in that run's record. The other way out
is a requirement from chip integration that states the latest arrival at the
middle of the south edge against the spine's end.

Main sizes
~~~~~~~~~~

================================= ============ ===============================================================
size                              value        derivation
================================= ============ ===============================================================
west pins                         679          query 102, result 450, AXI4-Lite 106, scan 18, resets 2,
                                               ``csr_phase`` 1; the lowest M6 slot, which held ``core_clk``,
                                               stays empty
strip height                      42 um        680 slots at two-track spacing on M4 (0.096 um) and on M6
                                               (0.128 um) need 680 / (1/0.096 + 1/0.128) = 37.3 um; the
                                               top's floorplan gives the strip 155 rows, 41.85 um
engine outline                    105 x 264.6  width from the corner trunk of the first plan, kept since the
                                               outline was fixed at RTL freeze; core 103.9 x 263.5 um at a
                                               starting utilization of 51.8% (engine-place-4), plus 0.54 um
                                               on each side
channel between engines           12 um        the limit; the far tap below is computed with it, and the
                                               engines are placed 11.64 um apart (top-place-1)
die width                         690.336 um   6 x 105 + 5 x 12 at most, built as 2 x 0.864 + 5 x 116.64
                                               + 105 on the 0.432 um grid (top-route-13)
die height                        311.31 um    margins 2 x 1.08, strip 41.85, engine 264.6, north band 2.7
                                               (top-route-13)
die area                          214,909 um²  690.336 x 311.31 um (top-route-13)
north pins per engine             708          row 678 and valid and ready, request 26 and valid and ready
north pin span                    102 um       708 pins on every third M5 track (0.144 um) within 105 um
================================= ============ ===============================================================

The strip carries the 448-bit result chain, the dispatch bus and the clock
trunk. Every west pin lies within the strip's height, because the top has no
horizontal signal layer over an engine (M6 carries the engines' supply pins).

Engine
~~~~~~

The engine is sized from a starting utilization of 52% (cells and macros over
the core). Its macros take 5,136 um², the eight context banks 2,889 um²
(16.72 x 21.6 um each) and the eight filter banks 2,247 um² (8.36 x 33.6 um
each). The outline keeps its 105 um width and takes its height from the cell
area at synthesis. The 9,058 um² of cells of engine-place-4 (65,073 cells,
about 0.14 um² each) and the macros at 52% give a core of 103.9 x 263.5 um,
51.8% used at the start of placement (engine-place-4), and an engine of
105 x 264.6 um.

Every macro stays at R0 or MY. The macros' pins lie on one vertical edge on
M4, their supply stripes are horizontal M4, and they block M1 to M4. A turned
macro would have no M4 escape and no crossing for the M5 supply straps.

The filter banks stand in two columns of four (134.4 um tall) above the south
band, along the west edge mirrored with their pins facing east, and along the
east edge at R0 with their pins facing west. The context banks stand in two
columns of four under them, the west column mirrored and the east one at R0,
so that all sixteen macros line the west and east edges with their pins facing
in, and the middle of the engine, about 70 um wide, holds no macro from the
south band to the north band. Three earlier floorplans put the context banks
in the middle (in two rows of four, in a column of facing pairs, and back to
back), and each left the buses that cross the middle too few tracks, since
over a bank only M5 runs and then only north and south (engine-route-1 to 3).
With the banks at the edges, global routing of the placed engine overflowed
23 times less (engine-route-4). The north band, 28.38 um under the row pins
(30 um less the three 0.54 um gaps between the context banks of a column), is
kept free of macros so that the 704 row wires enter the row register, the
scorers and the hashes directly. The sort, the merge and the load and result
logic sit in the middle and the south of the engine.

Across the engine the width is taken up as follows: in the upper part filter
banks 2 x 8.36 um, in the lower part context banks 2 x 16.72 um, and the
middle, which holds the banks' pin escapes, their output registers and the
hold buffers of their inputs beside the logic.

Hold repair at the macro inputs is counted in the cell and area budgets. The
1,736 macro data inputs of an engine (73 for each context bank, 144 for each
filter bank) need up to about 8,700 buffers if every input takes five, which
is 630 um² of ``BUFx2`` cells and raises the utilization from 52% to about 55%.
The flow frees the kit's hold-buffer cells for this repair.

Clocking
--------

The insertion delay of ``core_clk`` (at most 595 ps) is shared between the
top's tree, from the pin to each engine's clock pin, and the engine's tree
behind that pin. The top's clock is a trunk from the pin at the middle of the
south edge along the strip in both directions, on M6 and M7, feeding a
balanced tree with one tap at the middle of each engine's south edge and taps
for the strip's registers. The tree delays the near engines to match the far
ones, and the strip's registers are balanced to the engines' registers. The
trunk's buffers are ``BUFx24`` (SLVT), and its nets are three times the
minimum width at double spacing, because the kit's deck refuses a width of an
even multiple of the minimum (*Top implementation*, "Clock trunk").

The far taps, of engines 0 and 5, lie 2.5 engine pitches (291.6 um) west and
east of the pin and about 40 um north, about 330 um of trunk in all. At global
routing that path took 276.9 ps late at SS to engine 0's clock pin
(top-clock-14), about 0.84 ps/um with its buffers, against the 0.45 ps/um of
a repeated LVT trunk that the first plan assumed. A wider engine would add
about 2 ps to the far taps for each micrometre of its width.

The first plan split the 595 ps into at most 330 ps from the pin to a tap,
250 ps inside an engine and 15 ps of margin. The engine's tree came out
longer than that. ``make targets`` reports the insertion as the latest
register clock arrival, late and derated at SS (*Flat timing and target
checks*, "Targets"), so the split is given below in late arrivals:

=========================== =========== ======================= ==========================================
part                        first plan  measured                run
=========================== =========== ======================= ==========================================
pin to engine clock pin     330 ps      276.9 ps (estimate)     top-clock-14, engine 0, at global routing
engine clock pin to latest  250 ps      322.9 ps                engine-eco-6, its own view
register
sum                         580 ps      599.8 ps (estimate)
``core_clk`` insertion      595 ps      about 548 ps (estimate) top-clock-14 with own-checks-13
=========================== =========== ======================= ==========================================

The sum of the two latest figures exceeds 595 ps by 4.8 ps, so the margin is
not shown until ``make targets`` runs on a routed top with this entry. The
insertion estimate of top-clock-14 is taken another way: ``make targets`` on
the routed top-route-13 exceeded that top's latest engine pin at global
routing, the mean of early and late arrival, by 287.5 ps (770.6 against
483.1 ps), and the same amount on top-clock-14's latest engine pin (260.4 ps,
mean of early and late) gives about 548 ps. That amount holds the top's late
derate, the engine's own tree and the change from global-route to extracted
wires, as they were on top-route-13. Neither top was extracted with this
entry, and the insertion from the spine's end is larger by the chip's route
(`Clock entry`_).

Setup is timed at the slow corner with 27 ps of uncertainty, and hold at the
slow and the fast corner with 10 ps.

``csr_clk`` drives only the control registers, which sit in the strip near the
west edge and exchange timed transfers with core registers of the strip and of
the engines. Its sinks are therefore balanced to the core sinks, within the
skew limit of 100 ps. The divider stands beside the clock pin and the gate's
tap hangs on the trunk's root, so ``csr_clk``'s insertion is made of the
root, the divider's clock-to-output and gate, and a subtree in the strip, with
no engine tree in it. This is why its estimate lies below the ``core_clk``
figure. From the ``csr_clk`` registers' arrival at global routing,
top-clock-14 estimates about 495 ps against 715 ps.

The macros' clock pins are disconnected before the engine's tree is built and
joined to the register tree afterwards, so that each macro is clocked with the
registers that drive it. This keeps the spread of macro clock arrivals, and
with it the hold repair at the macro inputs, small.

Engine port budgets
-------------------

The engine's port budgets are derived from the top's layout and timing. At
both levels a budget counts from the mean clock arrival at the registers, and
OpenSTA takes the reference register's late arrival in setup and its early
arrival in hold. Each engine budget is the sum of three terms:

- the top's path between the engine pin and the top's first or last
  flip-flop, which is clock to output or setup time, the top's logic in the
  crossing, and the buffers and wire along the strip. For the row ports it is
  the top's own budget, its port buffer and the straight wire to the engine.
- the top clock offset, which is the clock arrival at that top flip-flop (for
  the row ports, at the top's reference register) against the engine's mean
  register arrival, as timed with 5% OCV and the common-path credit. An
  output to a top flip-flop meets that flip-flop's early clock in setup and
  its late clock in hold, so its offset also carries the OCV of both branches.
- a margin of 10 ps for the difference between the engine timed alone and the
  top timed on the engine's views.

Maximum delays are timed at SS and minimum delays at FF. A maximum is rounded
up and a minimum down to 5 ps. Where the derived budget is easier than the
engine's earlier one, the earlier one stays, since no budget is relaxed. The paths were measured on top-route-13 with the views of
engine-eco-6, with sign-off's parasitics and the top's functional
constraints, and each table takes the worst of the six engines. The engine's
registers stand 235.5 ps (early) and 271.8 ps (late) behind its clock pin at
SS, and 156.1 ps and 178.9 ps at FF (engine-eco-6, without the modelled
driver of its clock pin).

On top-route-13 the clock still entered at the southwest corner. That
trunk (about 210 ps at SS) was shared by both ends of every crossing, so
moving the pin to the middle of the south edge changes the offsets little.
The top pads its engine taps to balance the engines' registers against its
own, and is assumed to do so again, for a faster engine tree as well, to
within 20 ps. Each offset is therefore the one measured on top-route-13,
moved 20 ps against the engine. The budgets have not been timed on a top
with the new clock entry.

The derivation also assumes the changes to the architecture made after
top-route-13 (`RTL freeze`_).
The top's result select is driven from flip-flops, so ``result_valid`` reaches
only flip-flops of the result stage (its waiting register and its share and
contention counters) and no clock gate. A register stage on ``core_rst_n`` at
each engine boundary feeds the engine's reset and the dispatch stage's
``load_valid`` gate, so ``load_valid`` has the path of the load data. The output skid stage at the request port changes only
the engine's own paths from ``row_req_ready``, which keeps the row inputs'
budget.

Row inputs (``row_valid``, ``row_data``, ``row_req_ready``), from the north
pins through the top's port buffer:

======= ================== ============= ======== ===========
check   top path (ps)      offset (ps)   margin   budget (ps)
======= ================== ============= ======== ===========
max     455 + 27.8         12.2 + 20     10       525
min     0 + 10.9           4.0 - 20      -10      -20
======= ================== ============= ======== ===========

The top's path has no hold buffer, since the negative minimum gives the
engine the hold window. On top-route-13 about 2,700 of the 4,080 row inputs
carry one ``HB4xp67`` (80 ps at SS) and a few two, which this budget does not
allow for.

Row outputs (``row_ready``, ``row_req_valid``, ``row_req_data``), to the
north pins through the top's port buffer:

======= ================== ============= ======== ===========
check   top path (ps)      offset (ps)   margin   budget (ps)
======= ================== ============= ======== ===========
max     410 + 41.8         5.9 + 20      10       490
min     0 + 15.7           -10.0 - 20    -10      -25
======= ================== ============= ======== ===========

Load inputs (``load_valid``, ``load_code``, ``load_entry``, ``load_id``), from
the dispatch stage's bus register under the engine:

======= ================== ============= ======== ====================
check   top path (ps)      offset (ps)   margin   budget (ps)
======= ================== ============= ======== ====================
max     296.2              5.7 + 20      10       335
min     41.7               -3.2 - 20     -10      0 (derived 8.5)
======= ================== ============= ======== ====================

``load_ready``, to the dispatch stage's ``load_waiting`` register and the
load return:

======= ================== ============= ======== ====================
check   top path (ps)      offset (ps)   margin   budget (ps)
======= ================== ============= ======== ====================
max     145.0              33.0 + 20     10       300 (derived 208.0)
min     79.4               -126.3 - 20   -10      -80
======= ================== ============= ======== ====================

``result_valid`` and ``result_more``, to the result stage's waiting register,
and for ``result_valid`` its share and contention counters as well.
``result_more`` comes from flip-flops of the engine's result buffer and
stage 8 and does not depend on ``result_ready``. The figures below are those
of top-route-13, where ``result_valid`` still entered the next stage's west
clock gate, whose clock runs about 150 ps ahead of the engine's registers.
No top with the new result stage has been timed, so both outputs keep this
budget, the harder one, until it is derived again:

======= ================== ============= ======== ===========
check   top path (ps)      offset (ps)   margin   budget (ps)
======= ================== ============= ======== ===========
max     445.9              151.6 + 20    10       630
min     103.0              -108.4 - 20   -10      -40
======= ================== ============= ======== ===========

Result data (``result_id``, ``result_index``, ``result_distance``), through
the stage's select to its west and skid registers:

======= ================== ============= ======== ===========
check   top path (ps)      offset (ps)   margin   budget (ps)
======= ================== ============= ======== ===========
max     281.4              59.2 + 20     10       375
min     70.5               -116.2 - 20   -10      -80
======= ================== ============= ======== ===========

``result_ready``, from the east stage's ``west_valid`` register, one engine
width away, through the stage's ready logic:

======= ================== ============= ======== ====================
check   top path (ps)      offset (ps)   margin   budget (ps)
======= ================== ============= ======== ====================
max     358.7              23.3 + 20     10       415
min     104.6              -12.5 - 20    -10      0 (derived 62.1)
======= ================== ============= ======== ====================

``cfg_expansion_limit``, from the position register of the expansion limit:

======= ================== ============= ======== ====================
check   top path (ps)      offset (ps)   margin   budget (ps)
======= ================== ============= ======== ====================
max     250.8              28.1 + 20     10       500 (derived 308.9)
min     42.7               15.8 - 20     -10      0 (derived 28.5)
======= ================== ============= ======== ====================

``core_rst_n``, from the top's reset register chain. The figures are those of
top-route-13, whose register for engine 0 sits at the west end of the strip.
With the copy register beside each engine the top's path shrinks to about
30 ps at FF, which derives a minimum of 30 - 1.1 - 20 - 10 = -1.1 ps, rounded
down to -5 ps. Since engine-route-14 the engine's constraints and
``signoff/gse_engine.toml`` give ``core_rst_n`` -5 ps as its minimum (the
table below shows the derivation from top-route-13's register at the west
end of the strip, which gave 0 ps). The minimum is to be derived again from
a top whose copy registers have been timed. The maximum stays.

======= ================== ============= ======== ====================
check   top path (ps)      offset (ps)   margin   budget (ps)
======= ================== ============= ======== ====================
max     436.2              9.4 + 20      10       500 (derived 475.6)
min     119.4              -1.1 - 20     -10      0 (derived 88.3)
======= ================== ============= ======== ====================

Events (``event_*``), to the position's statistics counters:

======= ================== ============= ======== ===========
check   top path (ps)      offset (ps)   margin   budget (ps)
======= ================== ============= ======== ===========
max     259.0              33.4 + 20     10       325
min     81.7               -114.0 - 20   -10      -65
======= ================== ============= ======== ===========

Scan (``scan_in``, ``scan_out``). Engine 0's chains start at the top's last
scan flip-flops, at the east end of the strip, and engine 5's end at the
top's ``scan_out`` pins on the west edge, which have 100 ps outside in the
functional mode and 4 ns in shift mode. Between engines a chain crosses one
channel. Setup of the scan paths is timed in the functional mode too, and
hold is the same in both modes. The minimum of ``scan_out`` covers the
hand-over to the next engine, whose ``scan_in`` keeps its minimum of 0, on the
pair with the largest clock difference (engine 2 to engine 3).
``scan_enable`` keeps 300 ps in the functional mode, where sign-off holds it
at 0. In shift mode ``scan_out`` derives 4,573.8 ps, rounded up to 4,575 ps.
The constraint keeps 4,675 ps, 100 ps stricter than derived, until the next
engine build.

================= ================== ============= ======== ====================
check             top path (ps)      offset (ps)   margin   budget (ps)
================= ================== ============= ======== ====================
``scan_in`` max   555.2              31.2 + 20     10       620
``scan_in`` min   38.8               4.0 - 20      -10      0 (derived 12.8)
``scan_out`` max  100 + 548.7        -4.9 + 20     10       675
``scan_out`` max  4,000 + 548.7      -4.9 + 20     10       4,675 (derived 4,575,
                                                                shift mode)
``scan_out`` min  24.7 (channel)     -4.9 - 20     -10      -15
================= ================== ============= ======== ====================

At the top, ``csr_phase`` is timed on ``core_clk`` with an output delay of
365 ps, like the other west ports on ``core_clk``, and the scan ports have
4 ns each way in shift mode. The reset pins are asynchronous and are bounded
to their first synchronizer flip-flop by a maximum delay of one ``core_clk``
period, with no hold check.

The engine has 589 south pins and 708 north pins, and both fit on M5 at
two-track spacing within its 105 um width.

Routing and power
-----------------

Engines route signals on M1 to M5 and have their supply pins on M6. The top
routes signals on M1 to M7 and carries its supply mesh on M8 and M9, joined to
the engines' M6 pins by a macro grid. Inside the engine, vertical M5 straps
cross the macros and join their horizontal M4 supply stripes.

The static IR-drop limit of 3% for each rail is shared between the levels,
because their drops add: 1% inside an engine (7 mV at the typical 0.7 V) and
2% in the top's grid (14 mV). Each single-port macro is counted at 1.0 mW and
each 1R1W macro at 1.4 mW, which gives 19.2 mW of macros for each engine and
115.2 mW for the cluster. The power of the cells comes from the activity of
the workload run, and the drop is measured in runs/.

LVT is the library for synthesis, and SLVT is offered to timing repair only.
SLVT cells are at most 35% of all cells. The share is measured at each level
and recorded in runs/.

Throughput
----------

An engine accepts one row every two cycles while rows are available and the
result port is not held back, so the cluster retires 3.0 expansions a cycle,
3.3 G expansions/s at 1.1 GHz. The workload run measures it as rows accepted
per thousand cycles over a window of 20,000 cycles (*Verification*, "Workload
figures"), so the planned figure is 3,000. The workload run measured 3,000
(*Verification*, "Results").

An engine takes a row every second cycle while its slots with a row on the
way cover the round trip of a slot: from a request's transfer through the
graph memory's latency and the row's transfer to the next request, 9 cycles
later at the measured hop. 32 active slots would cover 2 x 32 = 64 cycles, but
a filter carries no row from its query's finish until the row of the next
query's first request on it returns, which is about one round trip for every
query. The round trip must therefore stay some way below 64 cycles, by a
margin that depends on how many expansions the queries take. The sustained
workload (expansion limit 32) holds 3,000 rows a thousand cycles up to a
graph memory latency of 42 cycles (*Integration*, "Graph memory"), a round
trip of 52 or 53 cycles. Rows are lost beyond that, up to 0.3% at 52 cycles
of latency and 2% at 53 (latency-1). Every cycle that timing closure adds to
the hop takes one cycle from this latency.

When queries are offered without pause, an engine holds about 64 queries, so
48 slots or more hold written codes, and each code is written in the odd cycle
that a finish frees. During ramp-up, however, an engine may hold ``row_ready``
low for a code write while it is filling and a code waits, which is up to 16
codes after its 32nd activation. A window that opened
as soon as every engine had 32 active slots could contain up to 16 such load
writes for each engine, about 5 rows a thousand cycles below the planned figure
over 20,000 cycles. The window therefore opens 1,000 cycles after every engine
has had 32 active slots (*Verification*, "Workload figures"), by which time
these writes have ended at the top's dispatch rate.

Beam depth
----------

``BEAM_DEPTH`` (planned 16, accepted 16 to 20) moves engine size most. A deeper
beam widens the slot to ``28 * BEAM_DEPTH + 64`` bits, so a depth of 17 or 18
needs nine context banks and 19 or 20 need ten, which gives 17 or 18 macros an
engine. Results carry the best 16 entries at any depth, and throughput is
unchanged across the range. If the first synthesis gives fewer than 25,000
cells, the depth is set within its range to come nearest that figure, and the
macro count, the floorplan and the area are derived again for it. Otherwise
the depth stays 16 and the planned size is corrected here. No logic is added
only to reach a size. The first synthesis gave 85,135 cells (engine-synth-1),
so the depth stays 16 and the planned engine size is corrected to about
65,000 cells, the count after the timing rework (engine-place-6, explained in
`Size by unit`_).

RTL freeze
----------

The RTL was frozen at commit ``e45010d``, the last change to ``rtl/``, once
the testbench, coverage, mutants, the trace comparison against the old store
and the four-state reset simulation had run on it. After the freeze an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message. One change followed, in the top only: the four-state reset
simulation (*Verification*) showed ``query_ready`` unknown after a power-up
core reset, because ``CONTROL`` and ``EXPANSION_LIMIT`` sit on ``csr_clk``,
which is stopped during a core reset, and no reset had set them yet. The csr
reset pin is now synchronized on ``core_clk``, and the core domain uses the two
registers' reset values while that synchronizer's output is low (commit
``9fe2e8a``). The engine's clock gates, which make its tree about twice as long
as the 250 ps that the clocking plan first gave it (engine-cts-2), were left as
they are.

Two later changes are in the top only as well. The dispatch's slot credits are
declared as a packed array with the same indexing, because synthesis had
merged the unpacked array into words of two engines each, and sign-off's rtl
check then paired their registers, and the ``STATUS`` read bits that compare
them (``u_csr.axil_rdata[1]`` and ``[2]``), by the wrong names (top-route-8).
A request slice (``gse_request_slice``), a two-entry skid buffer between each
engine's row request port and the cluster's ports, was added in commit
``8f3a4f5`` for the fast-corner hold at ``row_req_ready`` (flat timing missed
it by 18 to 21 ps into each engine's request queue) and taken out again in
the commit after ``668e40e``. Its registers stood in the north band, beside
the row pins and 270 um from the strip: the position's reset and
``row_req_ready``, with its fan-out to 55 registers, had to cross to the band,
and at global routing of top-route-9 the top's slow-corner setup stood at
-227 ps (``u_engine_5/core_rst_n``, the slices' port registers), repair
needed 1,546 buffers for slew and 1,259 for hold, and global routing ended
in congestion (GRT-0116). The hold at ``row_req_ready`` is met instead by
the request port stage (commit ``7b792e8``): flat timing on the final pair
meets hold on every path across an engine's boundary, +6.02 ps at worst (a
``row_data`` input into engine 0, top-route-18).

The latest change is in the top's result stage (commit ``adfbc43``). In
top-route-10 the engine's ``result_valid`` left 631 ps after the engine's
clock pin at SS and then passed four levels of select to the west result
register, which missed setup by 48.7 ps on 404 endpoints. The registers of a
stage load only when a result is accepted or the skid register is full, so
the data select needs neither the skid flag nor the reset: the engine's
result is selected when the engine is valid and has the turn, and the skid
flag selects last. An assertion checks that this select agrees with
``engine_taken`` whenever a result is accepted.

A later change takes the engine's ``result_valid`` off the stage's select
(flat timing of own-checks-13: setup -53.3 ps at SS, where
``u_engine_2/result_valid`` left the engine 561 ps after its clock pin,
because it was gated by the engine's high-fan-out ``local_reset_n``, and then
drove the 448-bit select and the clock-gate enables of the west and skid
registers). The engine gates its result port with its own port reset register,
a copy of the local reset register kept from merging, so ``result_valid`` is
one gate after flip-flops. The stage holds a register that follows the
engine's valid in the same cycles, from ``result_valid`` and the new
``result_more`` output, and its select, ``result_ready`` and clock-gate enables
come from that register. An assertion in the stage checks that the register
equals ``result_valid``. The workload still gives 3000.00 expansions a
thousand cycles with a longest hop of 9 cycles.

The reset into each engine is then taken from registers of its own (flat
timing of own-checks-13: setup -18.72 ps and -2.27 ps at SS from
``delayed_reset_n[5]`` through the top's NOR2 that gates the load valid and
the engine's load port to a slot-table clock-gate enable; the crossing report
lists paths of the same kind from the other positions, and through the result
stage's ``engine_ready`` into the result buffer's clock gates). The
position's reset register, with its fan-out over the whole position, was
launched about 155 ps later than the engine's clock gates are clocked and
needed three buffers. Each engine has a boundary reset register of its own
(`Resets`_), which drives the engine's ``core_rst_n`` and gates
``load_valid`` and ``result_ready``. Inside the engine the port reset
register gates ``row_ready``, ``load_ready`` and ``row_req_valid`` as well as
``result_valid``.

The request port was changed next (flat timing of own-checks-13: hold
-13.72 ps at FF from ``row_req_ready`` to the request queue's
``read_pointer[0]``, while the setup of the same cone was close as well).
``row_req_ready`` drove the queue's pop, its read pointer and count, and the
output register's load, about 55 registers, so the short and the long paths
from the pin shared one cone. The queue now feeds the two-entry port stage
described in `Row flow control`_, and its pop is decided from the stage's
valid bits at the start of the cycle, so the pin reaches three flip-flops.
A request issued into an empty queue still leaves one edge after its issue.
The workload's longest hop is 9 cycles before and after the change.
