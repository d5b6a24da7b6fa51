Interface
=========

This page specifies what is seen at the ports and registers of ``gse_cluster``
and of its hardened partition ``gse_engine``. The testbench and the reference
model are written from it. Bit ranges are ``[msb:lsb]``, and multi-engine buses
at the top carry engine ``e`` in bits ``[W*e +: W]``.

Search function
---------------

A query carries a 64-bit code ``Q``, an entry node ``E`` and a 16-bit query ID.
Nodes are 20-bit indices. Every node has a 64-bit code, and the graph memory
returns a node's row: eight neighbor indices with their codes. A node with fewer
than eight neighbors is padded by repeating one of them.

The distance of a node with code ``C`` is ``popcount(C ^ Q)`` (0 to 64).

Each query keeps a beam of ``BEAM_DEPTH`` entries (16 in ``gse_cluster``;
``gse_engine`` accepts 16 to 20). Every step uses the whole beam, and a result
carries its first 16 entries. An entry holds an index, a distance and an
expanded flag. The beam is kept in beam order: ascending distance, and among
equal distances the entry that entered the beam earlier comes first. An empty
entry has index 0, distance 127 and the expanded flag set. A new query starts
with every entry empty.

The first row request of a query is for ``E``. Each row returned for the query
is one expansion, processed as follows.

1. Lane ``n`` (0 to 7) holds neighbor index ``I[n]`` and code ``C[n]``.
2. Duplicate drop. A lane whose index equals the index of a lower lane is dropped.
3. Entry drop. A lane whose index equals ``E`` is dropped.
4. Visited filter, in lane order, as given under `Visited filter`_. A lane that
   the filter finds already visited is dropped (a filter hit).
5. Beam drop. A lane whose index equals the index of a non-empty entry of the
   beam, as it was before this expansion, is dropped.
6. Merge. The surviving lanes are ordered by distance, and among equal distances
   by lane number. They are merged into the beam, old entries first among equal
   distances, and the beam keeps its first ``BEAM_DEPTH`` entries. A survivor
   therefore enters only if it is strictly better than the worst entry of a
   full beam. Survivors enter with the expanded flag clear.
7. Finish or issue. The expansion count of the query is incremented. The query
   finishes if the count is equal to or greater than the expansion limit, or if
   no entry with a clear expanded flag is left. Otherwise the first entry in
   beam order whose expanded flag is clear is marked expanded, and a row
   request for its index is sent.

An expansion limit of 0 acts as 1. A finished query gives one result: its query
ID and the first 16 beam entries in beam order. The result is the same whatever
the timing, the order in which rows return and the other queries in flight,
because each query's filter and beam are its own.

Visited filter
~~~~~~~~~~~~~~

Each active query owns a 2,048-bit filter held as 32 words of 64 bits: eight
banks of four words. Index ``x`` is hashed as below, with ``rotl`` a rotation
within 20 bits.

.. code-block:: text

   y      = x ^ rotl(x, 7) ^ rotl(x, 13)
   bank   = y[2:0]
   word   = y[4:3]
   bit_a  = y[10:5]
   bit_b  = bit_a ^ {y[15:11], 1'b1}

``bit_b`` always differs from ``bit_a``. In one expansion each bank serves at
most two different words. Words are claimed in lane order by every lane,
dropped or not: a lane whose word is already claimed in its bank shares it, a
lane whose bank has fewer than two claimed words claims its own, and a lane
whose bank already serves two other words is an overflow lane. An overflow
lane is neither tested nor set, and passes the filter.

Every other lane is tested. Its test sees the stored word with the bits set by
lower tested lanes of the same row on the same word already ORed in. The lane
is a filter hit if both ``bit_a`` and ``bit_b`` are set. Every tested lane then
sets its two bits, whether it was dropped by a rule or not. A filter is empty
when its query becomes active.

Rows that come back for a slot with no request outstanding are dropped without
effect and counted as stale rows (`Rows`_).

Ports of gse_cluster
--------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - core clock, 909 ps
   * - ``core_rst_n``
     - in
     - core domain reset, asynchronous, active low
   * - ``csr_rst_n``
     - in
     - control register domain reset, asynchronous, active low
   * - ``csr_phase``
     - out
     - high in the ``core_clk`` cycle that ends on a ``csr_clk`` rising edge,
       low while the core domain is in reset (`Clocks`_)
   * - ``query_valid``, ``query_ready``
     - in, out
     - query handshake
   * - ``query_code[63:0]``, ``query_entry[19:0]``, ``query_id[15:0]``
     - in
     - query payload
   * - ``result_valid``, ``result_ready``
     - out, in
     - result handshake
   * - ``result_id[15:0]``
     - out
     - query ID
   * - ``result_index[319:0]``
     - out
     - entry ``k`` (0 is the best) in ``[20k +: 20]``
   * - ``result_distance[111:0]``
     - out
     - entry ``k`` in ``[7k +: 7]``; 127 means that the entry holds no candidate
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``
     - in, out, in
     - AXI4-Lite write address, on ``csr_clk``
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in, out, in, in
     - AXI4-Lite write data
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     - AXI4-Lite write response
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``
     - in, out, in
     - AXI4-Lite read address
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out, in, out, out
     - AXI4-Lite read data; the port has no ``prot`` signals
   * - ``row_req_valid[5:0]``, ``row_req_ready[5:0]``
     - out, in
     - row request handshake, one per engine
   * - ``row_req_data[155:0]``
     - out
     - 26 bits an engine: slot tag ``[25:20]``, index ``[19:0]``
   * - ``row_valid[5:0]``, ``row_ready[5:0]``
     - in, out
     - row handshake, one per engine
   * - ``row_data[4067:0]``
     - in
     - 678 bits an engine: slot tag ``[677:672]``, neighbor ``n`` index
       ``[84n+19 : 84n]`` and code ``[84n+83 : 84n+20]``
   * - ``scan_mode``
     - in
     - selects ``core_clk`` for ``csr_clk``; held low in operation
   * - ``scan_enable``
     - in
     - shift enable; held low in operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chains; ``scan_out`` is low until scan is inserted

Every handshake follows the AXI rule: a transfer takes place at a rising edge
of its clock at which ``valid`` and ``ready`` are both high, and a source that
raises ``valid`` holds it and its payload until the transfer. ``ready`` may
depend on ``valid``. The query, result and row ports are on ``core_clk``, the
AXI4-Lite port on ``csr_clk``.

Queries
~~~~~~~

A query is dispatched to an enabled engine with a free slot, taking the
engines in round-robin order. Which engine takes a given query also depends on
loads still on their way to the engines, so it is not specified. Each engine
holds up to 64 queries. ``query_ready`` is low while no enabled engine has a
free slot. Query IDs are not interpreted, and the order of
results is free: a result may overtake a result of an earlier query.

Results
~~~~~~~

Each query gives exactly one result. Under back-pressure the result path
shares the port between engines. Where engine ``e`` and the engines east of it
both have results waiting, engine ``e`` and the traffic from the east take
turns, and once both have waited for seven cycles in a row engine ``e`` gets
one turn for every ``5 - e`` turns of the traffic from the east, so every
engine gets a sixth of the port.

Rows
~~~~

Each engine sends at most one row request for a slot until that slot's row
has been accepted. Rows may return in any order. An engine accepts at most one
row every two cycles, and accepting a row never waits for ``row_req_ready``: an
engine holds every request that it cannot send. ``row_ready`` may also be low
for a cycle while the engine loads a query or drains a result.

A row request is outstanding from its issue edge, at which the engine writes
it into its request queue or, while the queue is empty and the port stage
behind it has room, straight into that two-entry stage, until its row is
accepted. A row accepted at the issue edge itself finds no request
outstanding. A row for a slot with no request outstanding is accepted,
dropped without effect and counted as a stale row.

Hop bound. When ``row_req_ready`` and ``result_ready`` have been high at every
edge since one at which the engine's ``row_req_valid`` was low, the row
request that follows an accepted row of the same slot is accepted at most 12
cycles after the row: the request transfer takes place at most 12 rising edges
after the row transfer.

Throughput. With rows available and ``row_req_ready`` and ``result_ready``
high, an engine whose 64 slots are all taken, 32 of them by active queries,
accepts a row in every second cycle. While an engine is filling its slots it
may hold ``row_ready`` low in a cycle in which it would take a row, to write a
waiting query's code into the context store.

Control registers
-----------------

The registers are on ``csr_clk``. Every access completes with response OKAY
(``2'b00``), except an access to an address that no register decodes, which
completes with SLVERR (``2'b10``); such a read returns 0 and such a write
changes nothing. Address bits ``[1:0]`` are ignored. ``axil_awready`` and
``axil_wready`` rise together, only while ``axil_awvalid`` and ``axil_wvalid``
are both high, so the address and data of a write are taken at one edge. The
write response comes in a later cycle. ``axil_wstrb`` selects the bytes
written. A read and a write that are accepted at the same edge to the same
register return the old value to the read. The port takes the next write only
after the previous write response has been taken, and the next read only
after the previous read response has been taken, so a master may present the
next access early.

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 12 38

   * - address
     - register
     - access
     - reset
     - fields
   * - ``0x000``
     - ``CONTROL``
     - RW
     - ``0x3f``
     - ``[5:0]`` engine enable; a disabled engine gets no new queries and
       finishes those that it holds
   * - ``0x004``
     - ``EXPANSION_LIMIT``
     - RW
     - ``0x20``
     - ``[7:0]`` expansions a query, 0 acts as 1
   * - ``0x008``
     - ``STATUS``
     - RO
     - ``0x3f``
     - ``[5:0]`` engine idle: the engine holds no query
   * - ``0x100 + 0x20*e``
     - ``EXPANSIONS[e]``
     - RO
     - 0
     - rows of engine ``e`` that were expanded
   * - ``0x104 + 0x20*e``
     - ``QUERIES[e]``
     - RO
     - 0
     - results that left engine ``e``
   * - ``0x108 + 0x20*e``
     - ``FILTER_HITS[e]``
     - RO
     - 0
     - lanes dropped by the filter
   * - ``0x10c + 0x20*e``
     - ``FILTER_OVERFLOWS[e]``
     - RO
     - 0
     - lanes passed untested by the filter
   * - ``0x110 + 0x20*e``
     - ``STALE_ROWS[e]``
     - RO
     - 0
     - rows dropped because their slot had no request outstanding

Register bits outside the fields read as 0, and writes to them are ignored.
Writes to a read-only register are ignored and answered OKAY.
``FILTER_HITS`` and ``FILTER_OVERFLOWS`` count only lanes that the duplicate
and entry drops have left. An AXI4-Lite master in the ``csr_clk`` domain
abandons an access in progress when ``csr_rst_n`` is asserted. The counters are
32 bits wide, wrap, and are cleared by a core reset alone.

Edges below are ``core_clk`` edges, and every ``csr_clk`` rising edge is one of
them. A write of ``CONTROL`` accepted at edge ``t`` applies to dispatch and to
``query_ready`` from edge ``t + 1``. A write of ``EXPANSION_LIMIT`` accepted at
edge ``t`` passes one register for each engine position and one in the
engine, so it applies to the finish decisions of engine ``e`` on the rows
transferred at edge ``t + e - 4`` or later, and earlier rows use the old
value. A csr reset applies the reset values as a write accepted at edge 2
after ``csr_rst_n`` falls would, or at edge 3 where its synchronizer takes
the pin one edge late (`Resets`_).

Counts and ``STATUS`` lag the ports. For engine ``e``, a read accepted at edge
``t`` returns:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - register
     - counts
   * - ``EXPANSIONS``, ``FILTER_HITS``, ``FILTER_OVERFLOWS``
     - the rows transferred at or before edge ``t - 8``
   * - ``STALE_ROWS``
     - the stale rows transferred at or before edge ``t - 4``
   * - ``QUERIES``
     - the results that left the engine at or before edge ``t - 2``. A result
       leaves engine ``e`` at least ``e + 1`` edges before its transfer at the
       result port, so every result transferred there at or before edge
       ``t - 1`` is counted, and results still on their way can be counted.
   * - ``STATUS`` bit ``e``
     - 0 (busy) while a query dispatched to the engine at or before edge
       ``t - 1`` has not left it at or before edge ``t - 2 - e``. The bit
       therefore reads 1 once every query dispatched to the engine has had
       its result transferred at the result port at or before edge ``t - 1``.
       A query transferred at the query port at edge ``q`` is dispatched at
       edge ``q + 1`` if the intake holds no earlier query and an enabled
       engine with a free slot has no load on its way, and later otherwise.

Clocks
------

``csr_clk`` is ``core_clk`` divided by two inside the top. It is synchronous to
``core_clk``, and every transfer between the two domains is timed. ``csr_phase``
shows its phase: an AXI4-Lite master on ``core_clk`` drives and samples the
port only at the ``core_clk`` edges that end a cycle with ``csr_phase`` high.
While the core domain is in reset ``csr_phase`` is low, and ``csr_clk`` stops
low after a complete high phase unless the csr reset is asserted as well. With
both resets asserted ``csr_clk`` runs on inside the top, so that the csr reset
takes effect during the core reset, and the master sees none of its edges. The
first ``core_clk`` edge after the core reset is released inside the top is a
``csr_clk`` rising edge.

In shift mode (``scan_mode`` high) ``csr_clk`` is ``core_clk``. Leaving shift
mode requires both resets, in the power-up order, since shifting overwrites
every flip-flop on the chains.

Resets
------

Each reset pin is synchronized inside the top on ``core_clk``, assertion and
release alike. Edges are counted in the domain's clock, ``core_clk`` for the
core reset and ``csr_clk`` rising edges for the csr reset, those inside a core
reset included, and edge 1 is the first edge that sees the pin's new level.
Every ``valid`` and ``ready`` that the domain drives at a port is low from the
first edge to the last edge given below, and the logic behind the port is in
reset only at edges inside that window, so no transfer completes on a port
while the logic behind it is in reset. Where the synchronizer takes the pin
one edge late, a window can start or end one edge later. Where a csr reset
starts ``csr_clk`` inside a core reset, its window can start one edge
earlier.

.. list-table::
   :header-rows: 1
   :widths: 42 14 16 28

   * - ports
     - reset
     - low from edge, after the pin falls
     - through edge, after the pin rises
   * - ``query_ready``, ``result_valid``, ``csr_phase``
     - ``core_rst_n``
     - 4
     - 3
   * - ``row_req_valid[e]``, ``row_ready[e]``, every engine alike
     - ``core_rst_n``
     - 5
     - 4
   * - ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready``,
       ``axil_rvalid``
     - ``csr_rst_n``
     - 4
     - 3

At power-up edge 1 of the core windows is the first ``core_clk`` edge, and
each core port is undefined before its window begins, ``csr_phase`` before
edge 4. The AXI4-Lite handshakes are undefined before ``core_clk`` edge 4 as
well. From edge 4 on they are low at every ``csr_clk`` rising edge that
``csr_phase`` shows, through edge 3 after ``csr_rst_n`` rises, because the
csr reset takes effect inside the core reset (`Clocks`_).

Every stage keeps the pulse's length, so the minimum lengths below clear every
part of the cluster (*Plan*, "Resets").

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Clears the engines, the query intake, dispatch, result collection and
       the counters. Every query in flight is lost and every engine gets its 64
       slots back. ``csr_clk`` stops low unless ``csr_rst_n`` is low too.
       ``CONTROL`` and ``EXPANSION_LIMIT`` keep their values, and an
       AXI4-Lite access in progress resumes when ``csr_clk`` runs again. The
       graph memory's row channels must be reset with ``core_rst_n``; a row
       that still arrives for a slot with no request outstanding is dropped
       and counted.
   * - ``csr_rst_n``
     - 4 ``csr_clk`` rising edges
     - Returns ``CONTROL`` and ``EXPANSION_LIMIT`` to their reset values and
       abandons any AXI4-Lite access; its response is not given. Queries in the
       core domain go on under the reset values from the edges given in
       `Control registers`_, also while ``csr_clk`` is stopped. The edges of
       the minimum count only outside a core reset, where ``csr_phase`` shows
       them. A ``csr_rst_n`` that is low during a core reset falls at least 8
       ``core_clk`` cycles before ``core_rst_n`` rises and stays low for 12
       ``core_clk`` cycles after it; a csr reset needed later in a core reset
       lengthens the core reset.

A transfer in the first cycle after a reset ends is accepted normally.

Ports of gse_engine
-------------------

Each engine has 64 query slots. The engine chooses the slot of each query; the
slot tag identifies the query on the row port. Its parameter ``BEAM_DEPTH``
sets the beam (`Search function`_), and the result port carries the first 16
entries at any depth.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - synchronized core reset from the top, active low
   * - ``load_valid``, ``load_ready``
     - in, out
     - query load handshake
   * - ``load_code[63:0]``, ``load_entry[19:0]``, ``load_id[15:0]``
     - in
     - query payload
   * - ``result_valid``, ``result_ready``, ``result_id[15:0]``,
       ``result_index[319:0]``, ``result_distance[111:0]``
     - 
     - as at the top, for this engine
   * - ``result_more``
     - out
     - high when ``result_valid`` will be high in the next cycle even if the
       result on the port is taken in this one: a second result waits behind
       it, or a result enters the result buffer at the end of this cycle.
       It comes from flip-flops and does not depend on ``result_ready``.
   * - ``row_req_valid``, ``row_req_ready``, ``row_req_data[25:0]``
     - 
     - as at the top, for this engine
   * - ``row_valid``, ``row_ready``, ``row_data[677:0]``
     - 
     - as at the top, for this engine
   * - ``cfg_expansion_limit[7:0]``
     - in
     - ``EXPANSION_LIMIT``
   * - ``event_expansion``
     - out
     - high for one cycle for each expanded row
   * - ``event_filter_hits[3:0]``, ``event_filter_overflows[3:0]``
     - out
     - lanes of that row dropped by the filter and passed untested, valid with
       ``event_expansion``
   * - ``event_stale_row``
     - out
     - high for one cycle for each stale row
   * - ``scan_enable``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 
     - scan chains of the engine

The engine registers ``core_rst_n`` twice in parallel, once for its logic and
once for its port handshakes. Its logic therefore takes the reset at the edge
after the first one at which ``core_rst_n`` is low, and ``load_ready``,
``result_valid``, ``row_req_valid`` and ``row_ready`` follow the same edges.
These four are low at every edge that follows an edge at which ``core_rst_n``
is low. At the first edge with ``core_rst_n`` low they can still be high, and a
row or row request transfer at that edge is taken normally, because the
engine's logic is not yet in reset. The top drives ``load_valid`` and
``result_ready`` low at every edge at which ``core_rst_n`` is low, from the
register that drives ``core_rst_n``, so no load or result transfer takes place
at that edge. When ``core_rst_n`` rises, the four stay low at the first edge
with ``core_rst_n`` high and may rise for the next one.

Events of rows taken before a reset can still show at the first two edges at
which ``core_rst_n`` is low. From the third such edge the event outputs are low
until the engine takes a row again. The top clears its counters with the same
reset, so it counts none of these events.

The top raises ``load_valid`` only while ``load_ready`` is high, so a load
never waits. A result that is not taken keeps ``result_valid`` and its payload
at the next edge whenever ``core_rst_n`` is high at both edges. At an edge at
which ``core_rst_n`` is high, and was high at the two edges before it,
``result_valid`` equals ``result_more`` of the previous edge if a result was
taken there, and ``result_valid`` or ``result_more`` of the previous edge
otherwise. The top predicts the engine's ``result_valid`` by this rule in a
register and raises ``result_ready`` only from that register, so the rule must
hold exactly.

``load_ready`` is high whenever the engine's load buffer has room. How long it
stays low is free: a code waits in the load buffer until a context write
cycle frees (*Plan*, "Port schedule"). The top sends an engine at most 64
queries more than the results that have left it, so every loaded query finds
a slot.
