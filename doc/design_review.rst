Roseburg-DR design review
=========================

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case, and the plan was fixed
before the RTL was written. A second review of the fixed plan found the five
faults in the second table. Every fix is part of :doc:`plan` and
:doc:`interface`. The column "covered by" names the testbench run by its
plusarg (with the model's case in parentheses), the RTL assertion or the flow
check that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Two candidates with the same six hits (residuals 5 and 9). The second
       passed the first in the load pass and lost every hit, but the token had
       no kept mask, so both tracks left.
     - high
     - The token carries a kept mask, and the cell that stores the track takes
       it over.
     - ``+test=cases`` (``identical_tracks``, ``random_small``),
       ``+test=directed``
   * - 2
     - Events of 128, 1 and 128 candidates. The third event's writes
       overwrote the first event's records before its survivors were read.
     - high
     - A buffer half is busy from its event's first write to its last survivor
       read, and a new event starts only into a free half.
     - ``+test=cases`` (``seq_128_1_128``, ``seq_100_10_10``),
       ``+test=directed``
   * - 3
     - A heavy event drained while the next one loaded. Writes had priority,
       so survivor reads waited and the last survivor left 1,130 to 1,260
       cycles after the last candidate.
     - high
     - Port order survivor read, candidate write, refit read. A write that
       meets a survivor read waits in a write queue of 15 records, and the load
       stops only when the queue is full. The bounds are derived with the port
       included.
     - ``+test=workload`` (interval and latency figures), ``+test=cases``
       (``heavy_pair``)
   * - 4
     - A track refitted after sweep 1 asked again at the start of sweep 2 on a
       partial mask, and the refit with all six hits was taken over.
     - medium
     - A cell asks once a sweep, when its mask is final, against the mask of
       its newest fit.
     - assertion ``a_one_request_per_sweep`` in the chain cell,
       ``+test=cases`` (``late_winner``)
   * - 5
     - At full rate the chain is never idle, so a layer constant written in
       one event never reached the tiles while the top used it.
     - medium
     - The configuration goes to the tiles on the refit bus (replaced by the
       snapshot of second-review case 3).
     - ``+test=cases`` (``config_mid_event``)
   * - 6
     - At 6 cells a tile a 60-candidate event filled the cells and the end
       flag never came. MBIST started in traffic took the port while credits
       were still returned.
     - high
     - Beats past the capacity are taken, credited, counted and flagged. A
       start flag in an open event closes it. MBIST starts only with the chain
       idle and credits held.
     - ``+test=cases`` (``over_capacity``, ``sop_inside``, ``outside``),
       ``+test=directed``, ``+test=mbist_traffic``
   * - 7
     - ``rst_n`` alone with the input buffer full left the finder's credit
       count wrong, and an open AXI write kept ``axi_bvalid`` through a reset
       with ``axi_aclken`` low.
     - high
     - ``cand_credit`` low in reset and the buffer depth sent after release.
       Survivor credits start from 0 and the receiver resets with ``rst_n``.
       The AXI clock gate is held open during reset. Minimum reset lengths
       are given.
     - ``+test=reset_core``, ``+test=reset_min``, ``+test=reset_phase``
   * - 8
     - Two hits removed one after the other took about 31 engine cycles and
       42 for the refit, against 37.
     - high
     - Both hits are removed in one update with a 2x2 innovation matrix, and
       the engine takes at most 24 cycles.
     - assertion ``a_refit_latency`` in the tile, the engine's unit
       testbench
   * - 9
     - At 18 cells a tile two events need 288 records in 256 words, and
       track 130 was sent as index 2.
     - medium
     - The index width follows the capacity, and above 16 cells a tile the
       buffer is a ring of 256 records.
     - the sign-off testbench at 6 cells a tile, and the same testbench at 16
       and 18
   * - 10
     - 38,000 cells with 8,900 scan flops need about 5,900 um2, 73% of a 90 um
       tile against 68%.
     - medium
     - The tile outline is taken from a scan-inserted trial synthesis (about
       93 to 95 um).
     - the floorplan check of the placed tile in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 26 20 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - done
   * - 1
     - Ten-bit covariance terms were too coarse to remove two hits.
     - high
     - Helix and covariance are referred to a radius in the middle of the
       tracker, and their widths are set by checking one- and two-hit
       removals against double precision.
     - the engine's unit testbench against the reference model
     - layout and width check in :doc:`refit`
   * - 2
     - A short event after a full one. Records reached a tile one cycle apart
       while the engine took one every 8 cycles, and one was lost.
     - high
     - ``refit_req_ready`` only in the cycle the request holds the port, a
       fixed latency to the tile, and one tile granted at most once every 4
       cycles.
     - assertion ``a_record_spacing`` in the tile, ``+test=cases``
       (``seq_128_1_128``), ``+test=directed``
     - specified in :doc:`interface` and in the RTL
   * - 3
     - The tiles used the old configuration for the first event after reset
       and after a write in an idle gap.
     - medium
     - One snapshot for the top and the tiles when an event's first candidate
       is ready to leave the input buffer, sent on the refit bus ahead of all
       the event's refit records.
     - ``+test=cases`` (``config_mid_event``, ``empty_event``,
       ``random_small``)
     - specified in :doc:`plan` and in the RTL. The candidate is not held,
       because the bus keeps its order and the tiles need the values only
       later.
   * - 4
     - Neighbouring blocks left reset in different cycles, and initial
       credits were lost.
     - high
     - Release skew at most 8 cycles, and each credit sender waits 16 cycles
       after its own release.
     - ``+test=skew`` (receiver released 8 cycles before and after the
       block)
     - specified in :doc:`interface` and :doc:`integration`, and in the RTL
   * - 5
     - 16 refits in tile 7 in each of three sweeps gave an interval of 1,123
       cycles against 1,080.
     - high
     - Engine interval 4, and load-pass refits overlap the load.
     - ``+test=intervals`` (``refit_one_tile``, ``pathological``),
       ``+test=throughput`` (``full_back_to_back``, ``lone_between_full``)
     - bound derived in :doc:`plan`, 892 cycles for this case at 16 cells a
       tile. Events back to back with every track refitted in every sweep
       measure 1,068 cycles at 16 cells, with the survivor reads' writes in
       the write queue.

The RTL assertions named above report to the simulator log, and the
testbench's verdict does not count them yet. In the runs of commit 000434b at 6
cells a tile they are silent except in ``+test=reset_min``, whose random start
before the first reset makes them fire, so that run prints ``BENCH PASS`` while
the simulator exits with an error. Until that is fixed, the assertions cover
their cases only where their messages are read from the log.
