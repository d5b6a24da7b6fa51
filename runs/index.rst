Runs
====

Each row is one run of the flow or of the testbench that decided something.
Slack is at the slow corner (SS, 0.63 V, 100 C, 5% OCV) with ideal clocks
before clock tree synthesis, and rests on the typical-only SRAM models, so
every timing figure here is an estimate. A dash means that the stage does not
give the figure. Records of the runs are in the files named in the last
column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um²)
     - record
   * - engine-synth-1
     - gse_engine
     - synthesis
     - —
     - —
     - —
     - —
     - —
     - 15,400 (85,135 cells)
     - engine-synth-1.rst
   * - engine-place-1
     - gse_engine
     - detailed placement
     - -131.4
     - -18,843
     - not timed
     - —
     - —
     - —
     - engine-place-1.rst
   * - engine-place-2
     - gse_engine
     - detailed placement
     - -83.8
     - -9,355
     - not timed
     - 0.193 at the end of global placement
     - —
     - 15,280 placed, 57% of the core
     - engine-place-2.rst
   * - engine-place-3
     - gse_engine
     - placement and timing repair
     - -3.3
     - -39
     - +9.8
     - —
     - —
     - 10,019 um² of cells, taps aside
     - Engine implementation, placement results
   * - engine-place-4
     - gse_engine
     - placement and timing repair
     - +17.1
     - 0
     - +9.7
     - 0.193 at the end of global placement
     - —
     - 15,661 placed, 57% of the core
     - engine-place-4.rst
   * - engine-place-5
     - gse_engine
     - placement and timing repair
     - +15.6
     - 0
     - not timed
     - —
     - —
     - —
     - Engine implementation, placement results
   * - top-standin
     - gse_cluster
     - detailed placement
     - +127.2
     - 0
     - +2.0
     - 0.098
     - —
     - die 690.3 x 231.9 um
     - top-place-1.rst
   * - top-engine-place
     - gse_cluster
     - detailed placement
     - +129.6
     - 0
     - +1.8
     - —
     - —
     - die 690.3 x 305.9 um
     - top-place-1.rst
