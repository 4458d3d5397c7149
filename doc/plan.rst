Roseburg-DR design specification
================================

Roseburg-DR sits behind the trigger ASIC's track finder and removes duplicate
track candidates. An event brings its candidates one 512-bit beat a cycle.
Every candidate is written to an event buffer of eight SRAMs and put into a
systolic chain of cells that runs through eight identical tiles, one cell for
each candidate of the event. Each cell holds one track and compares it with
every other track of the event as it passes. When two tracks share a hit, the
track with the lower residual on that layer keeps it, and a track left with
fewer than four hits is dropped. When the hits of a track change, the Kalman
engine in its tile refits the track from its record in the SRAMs and returns
six new residuals, and the chain compares again, three sweeps at most. The
survivors leave on a second 512-bit stream on the east edge.

The block runs at 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C, in ASAP7. It has
two levels. The tile (``dr_tile``, sign-off name ``tile``) is hardened once and
placed eight times as ``u_tile_0`` to ``u_tile_7``. The top (``dr_top``,
sign-off name ``top``) holds the tiles, the SRAMs and the shared logic.

The size is set by ``CELLS_PER_TILE`` in ``dr_pkg``, which may be 6 to 18, and
the capacity of an event is eight times that value. The design is built at 6
cells a tile, 48 candidates an event. The first synthesis at the planned 16
counted about twice the 330,000 cells of the requirements, and 6 comes nearest
to them (see Floorplan). The requirements state the throughput at 16 cells a
tile, 128 candidates an event, so the design is also built and simulated at 16
and at 18, and the throughput below is given at 16 and at 6. The track index is
the position of a candidate in its event, counted from 0. Its width ``TRACK_W``
is the base-2 logarithm of the capacity, rounded up: 6 bits at 6 cells a tile,
7 at 16 and 8 at 18. The ports, stream protocols and registers are given in
:doc:`interface`, and the refit arithmetic in :doc:`refit`.


Record
------

A candidate and a survivor are both one 512-bit record. Bits that a candidate
does not use are sent as 0 and ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 56k+11 to 56k
     - hit id, layer k
     - k from 0 to 5, unsigned
   * - 56k+27 to 56k+12
     - phi, layer k
     - signed, sector-local, in coordinate units
   * - 56k+43 to 56k+28
     - z, layer k
     - signed, in coordinate units
   * - 56k+55 to 56k+44
     - residual, layer k
     - unsigned, in sixteenths of a standard deviation, saturating at 4095,
       0 for a layer without a hit
   * - 341 to 336
     - hit mask
     - bit k set when layer k has a hit
   * - 359 to 342
     - d0, phi at the reference radius
     - signed 18 bits, 2 fraction bits
   * - 374 to 360
     - phi0, slope of phi
     - signed 15 bits, 1 fraction bit
   * - 385 to 375
     - curvature
     - signed 11 bits, 1 fraction bit
   * - 401 to 386
     - z0, z at the reference radius
     - signed 16 bits
   * - 417 to 402
     - cot theta, slope of z
     - signed 16 bits
   * - 420 to 418
     - r-phi covariance exponent
     - unsigned 3 bits
   * - 447 to 421
     - r-phi covariance, diagonal terms c00, c11, c22
     - unsigned 9 bits each, c00 lowest
   * - 474 to 448
     - r-phi covariance, off-diagonal terms c01, c02, c12
     - signed 9 bits each, c01 lowest
   * - 477 to 475
     - r-z covariance exponent
     - unsigned 3 bits
   * - 493 to 478
     - r-z covariance, diagonal terms c00, c11
     - unsigned 8 bits each, c00 lowest
   * - 501 to 494
     - r-z covariance, off-diagonal term c01
     - signed 8 bits
   * - 509 to 502
     - track index
     - survivors only
   * - 510
     - empty event
     - survivors only
   * - 511
     - truncated event
     - survivors only, set on every beat of a flagged event

A survivor beat is the stored record with four changes. The residual fields
hold the residuals of the newest fit of the track (the finder's if it was never
refitted), the hit mask holds the final kept mask, bits 509 to 502 hold the
track index, and bit 511 holds the event's truncated flag. The helix,
covariance and coordinates are the finder's, unchanged. The helix and
covariance are referred to a radius in the middle of the tracker, and their
widths were set by checking one- and two-hit removals against double precision.
Their scaling, the exponent rule of the covariance blocks and the residual
formula are given in :doc:`refit`. The rest of the design passes bits 501 to
342 through untouched.


Duplicate removal
-----------------

Chain
~~~~~

Each cell holds a stored track and a token register. The stored track contains
the hit ids, the original mask, the kept mask, the mask of the newest fit, the
residuals, a pending residual set, the track index, the event parity and an
alive flag. A token carries the hit ids, residuals, original mask, kept mask,
index and event parity of one track, its kind (load, rotation or drain), a flag
that marks the event's last candidate and a flag that marks a rotating token
that has passed the head. It moves one slot a cycle. The cells form a ring. It
runs west to east through the top row of tiles (tiles 0 to 3), turns in the
east strip, runs east to west through the bottom row (tiles 4 to 7) and turns
in the west strip back to the head. A boundary register at the west edge of
every tile, the head, the east turn, the tail and a register half way round the
west turn add 12 empty slots, so the ring has P = 8 (``CELLS_PER_TILE`` + 1) +
4 slots, 60 at 6 cells a tile and 140 at 16. Every token moves in lockstep, so
empty slots change no result. When the survivor output queue fills because the
receiver has no credits, the whole ring holds.

Cell k of the ring is cell k mod ``CELLS_PER_TILE`` of tile k /
``CELLS_PER_TILE``. Tile 7 therefore holds the last cells that a candidate
reaches.

Claim rule
~~~~~~~~~~

Two tracks A and B meet on layer L when both are alive, both have bit L of
their original mask set, and their hit ids on L are equal. The track with the
smaller pair (residual on L, track index) keeps the hit. The residual is
compared first as a 12-bit unsigned number, and the index breaks a tie. The
other track loses layer L.

In sweep s the kept mask of a track is its original mask without every layer
that it loses to some track that was alive when sweep s began. The residuals
used are those in force when the sweep began. A dropped track takes part in no
later sweep, so its hits become free for the others.

Sweeps
~~~~~~

Sweep 1 is the load pass. Candidate j enters at the head and travels to the
first free cell, which is cell j, passing the tracks stored before it, so each
pair of tracks meets once. The cell clears the bits its own track loses, and
the token clears the bits that the passing track loses. The cell that stores
the passing track takes over the mask in the token. Sweep 1 uses the residuals
in the records.

Sweeps 2 and 3 are rotations. Every cell copies its track into its token, and
all tokens go round once, so every cell meets every other track and derives its
own kept mask. A cell that holds no track, or a dropped one, sends no token.

A kept mask is final once every track of the sweep has passed the cell. In the
load pass that is when the event's last candidate has gone by. In a rotation it
is when the rotation ends. Then the cell compares the kept mask with the mask
of its newest fit, which starts as the original mask. When they differ and the
kept mask has at least ``min_hits`` bits, the cell asks for one refit. A cell
asks at most once a sweep. The refit result lands in the pending residual set
and the fit mask becomes the kept mask. The pending residuals are taken over
when the last refit of the sweep has landed, so every cell starts the next
sweep with the same view.

A track whose final kept mask has fewer than ``min_hits`` bits is dropped. This
includes a track that had fewer than ``min_hits`` original hits, which is
dropped in sweep 1. Every track of the sweep has passed the cell by then, so
dropping at once gives the same result as dropping at the end of the sweep. A
sweep has changed something when a kept mask differs from the same track's kept
mask at the end of the previous sweep (for sweep 1, from its original mask) or
when a track was dropped. The event is finished after a sweep that changed
nothing, or after ``max_sweeps`` sweeps. The refits of a sweep are always
completed before the next sweep or the drain, including those of the last
sweep.

The drain is one more rotation. Tokens leave the ring at the tail in the west
strip, and the index, kept mask and residuals of each survivor go east along
the spine to the output, where they are merged with the record read from the
SRAMs. Survivors of an event leave in descending track index, which is the
order in which their tokens reach the tail. The next event's candidates follow
the draining tokens into the freed cells, so the drain overlaps the next load.
Tracks of different events never meet, because every token carries its event's
parity.

Example
~~~~~~~

Three candidates with six hits each, ``min_hits`` 4 and ``max_sweeps`` 3. Masks
are written with layer 5 on the left.

.. list-table::
   :header-rows: 1

   * - track
     - hit ids, layers 0 to 5
     - residuals, layers 0 to 5
   * - 0
     - 100 200 300 400 500 600
     - 4 4 4 4 4 4
   * - 1
     - 100 200 300 410 510 610
     - 6 6 6 2 2 2
   * - 2
     - 120 220 300 420 510 620
     - 3 3 5 3 3 3

In sweep 1 hit 300 on layer 2 goes to track 0 (residual 4 against 6 and 5).
Track 1 also loses layers 0 and 1 to track 0, and track 2 loses layer 4 to
track 1 (2 against 3). Track 1 keeps 111000, three hits, so it asks for no
refit and is dropped. Track 2 keeps 101011 and is refitted without layers 2 and
4. Suppose the refit returns residuals 2 2 7 3 1 2, where 7 and 1 are the
unbiased residuals of the removed hits.

In sweep 2 track 1 is gone, so hit 510 on layer 4 is free and track 2 keeps it.
Track 2 still loses layer 2 to track 0 (7 against 4). Its kept mask 111011
differs from its fit mask 101011, so it is refitted again without layer 2
alone. Sweep 3 gives track 2 the same mask 111011 as its newest fit, nothing
changes, and the event is finished. Track 2 leaves first with mask 111011 and
the residuals of its second refit, then track 0 with mask 111111. The counters
advance by one event in and out, three candidates, three sweeps, one refit of
each kind and two survivors.


Refit
-----

The Kalman engine starts from the finder's helix and covariance in the record
and removes the original hits that the kept mask leaves out, one or two. Two
hits are removed together, as one update with a 2x2 innovation matrix. The
r-phi and r-z blocks are updated side by side. The engine then computes all six
residuals from the new helix, including the unbiased residuals of the removed
hits, which lets a later sweep win a hit back. The arithmetic, the record
layout of the helix and covariance, and the pipeline schedule are in
:doc:`refit`. The reference model gives the same bits.

A refit takes at most 37 cycles from the claim leaving its cell to the
residuals landing in it, when no other refit is in flight. The path, one
register a cycle, is:

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - step
     - cycles
   * - final kept mask registered in the cell
     - 1
   * - request registered in the cell
     - 1
   * - tile refit queue, ``refit_req_valid`` at the tile port
     - 1
   * - request register at the spine and arbitration
     - 1
   * - SRAM input register
     - 1
   * - SRAM access, ``refit_req_ready`` at the tile port
     - 1
   * - SRAM read register
     - 1
   * - refit bus, two spine stages
     - 2
   * - tile input register
     - 1
   * - Kalman engine to its output register
     - 21 to 24
   * - pending residuals in the cell
     - 1
   * - total
     - 32 to 35

The engine starts a refit only at the start of its 4-cycle frame, so a record
waits up to 3 cycles, and its latency is 21 to 24 cycles. The path therefore
leaves 2 to 5 cycles of the 37. The engine accepts a new refit every 4 cycles.
A tile offers the request of its lowest waiting cell on ``refit_req_valid``.
The top asserts ``refit_req_ready`` only in the cycle in which that request's
read holds the SRAM port, and the record then reaches the tile a fixed 4 cycles
later on a bus that has no ready. The top grants one tile at most once every 4
cycles, so records reach a tile at least 4 cycles apart and the engine always
takes them. The exact timing is given in :doc:`interface`.


Event buffer
------------

Eight ``fakeram_256x64`` macros (16.72 by 42.0 um, one read-write port, pins on
the west edge on M4) sit behind the wrapper ``dr_sram_256x64``. Record r of an
event is stored at one address in all eight macros, with bits 64k+63 to 64k in
macro k, so one access reads or writes a whole record.

Up to 16 cells a tile an event fits in one half of the 256 words. The half is
chosen by the event's parity and the record is at address 128 times the parity
plus the track index. The buffer then holds two events. A half is busy from its
event's first candidate until the read of its last survivor record has been issued,
or until its drain ends when it has no survivor. The first candidate of an
event leaves the input buffer only into a free half, so a later event never
overwrites one that is still draining, however short the events are.

Above 16 cells a tile the words are used as a ring of 256 records, and each
event takes the records after the previous one. A candidate is written only
while fewer than 256 records are in use, and an event's records are released
together at the end of its drain, so one full event and the start of the next
fit.

The port takes one access a cycle. When several meet in one cycle they are
served in this order:

#. survivor read of the draining event,
#. candidate write, held-back writes first,
#. refit read.

A candidate write that meets a survivor read is held back in the write queue,
16 slots of a record and its address in front of the port, one of which is
always free, so the queue holds 15 writes. While writes are held back, every
new one joins them, and the queue writes its oldest record in each cycle that
no survivor read takes. The load therefore stops for a cycle only when the
queue is full and a survivor read holds the port, and an input credit is
returned for every candidate that the chain takes. Refit reads wait until the
queue is empty, so a record is always written before it is read. Each held-back
write stands for a survivor read that met a candidate, and the previous event
has at most P - 12 survivors (P is the ring length, see Throughput), so the
port has at least 14 free cycles to spare between an event's last candidate
and the end of its first sweep. The queue is therefore empty before the
event's own survivor reads and before its records are used again, which an
assertion in the chain control checks. MBIST owns the port in MBIST mode,
and takes it only when the chain, the buffer with its queue and the output are
idle and candidate credits are held back, so it meets no other access. In scan
mode the macro outputs are replaced by the registered write data.

The macro's Liberty model is typical only, with a clock to output delay of 218
ps. Every figure in this document that rests on it is an estimate.


Configuration
-------------

The cuts (``min_hits``, ``max_sweeps``) and the layer constants are written
over AXI4-Lite. The top takes one snapshot of them in the cycle in which an
event starts, that is when its first candidate heads the input buffer, a half
is free and the chain takes a new event. The candidate leaves the buffer at
least one cycle later, and later still while the ring holds or other accesses
take the port, so the snapshot is taken at least three cycles before that
candidate's credit. The snapshot is sent to every
tile in the same cycle as one beat on the refit bus, flagged by
``refit_rec_config``. No refit is in flight then, so the tiles take the beat
into use when it arrives. The candidate does not wait for it. The bus keeps its
order, so the beat reaches every tile ahead of all refit records of the event,
and the tiles use ``min_hits`` only when a load-pass mask is final, more than
100 cycles later. The top and the tiles therefore work on the same snapshot for
the whole event, also for the first event after reset and after a write in an
idle gap. A write takes effect at the first event whose snapshot follows it.


Events out of the ordinary
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - more beats than the capacity
     - the first beats are kept, the rest are taken, credited and counted
       (``CANDIDATES_DROPPED``), and the event is flagged
   * - ``cand_sop`` while an event is open
     - the open event is closed and flagged, and the beat starts a new event
   * - a beat without ``cand_sop`` while no event is open
     - dropped, credited and counted (``CANDIDATES_OUTSIDE``)
   * - ``cand_sop`` and ``cand_eop`` on one beat
     - an event of one candidate
   * - no survivor
     - one beat with bit 510 set, bit 511 the truncated flag, every other bit
       0, and ``surv_sop`` and ``surv_eop`` both set

A flagged event has bit 511 set on every one of its survivor beats and counts
once in ``EVENTS_TRUNCATED``. The output therefore keeps one entry for every
event that entered.


Throughput
----------

Workload
~~~~~~~~

The requirements state the throughput at 16 cells a tile: one event of 128
candidates every 1,080 cycles, and the last survivor within 1,100 cycles of the
event's last candidate. The workload is the model's ``workload`` case with the
reset configuration: 12 full events with heavy sharing, sent back to back as
fast as credits allow. Every tile refits in every sweep, and every event runs
three sweeps. At 16 cells a tile the generated events have 60 to 68 refits in
sweep 1, 30 to 41 in sweep 2 and 16 or 17 in sweep 3, at most 12, 8 and 3 of
them in one tile, and 78 to 83 survivors. At 6 cells a tile, the built size,
they have 48 candidates, 23 to 30 refits in sweep 1, 18 to 24 in sweep 2 and 16
in sweep 3, at most 6, 5 and 2 in one tile, and 31 or 32 survivors.

The testbench run ``+test=workload`` plays it and prints ``FIGURE
event_interval_cycles`` (the mean spacing of the events' first candidates after
the first event) and ``FIGURE survivor_latency_cycles`` (the longest time from
an event's last candidate to its last survivor). The sign-off run at 6 cells a
tile also gives the switching activity for the power analysis.

The hardest events are checked by ``+test=throughput``. It plays
``full_back_to_back`` (five events in which every track is refitted in every
sweep and every track survives) and ``lone_between_full`` (such events with an
event of 35 lone tracks before each) with a receiver that returns up to 255
credits. It takes each interval from the credits of the events' first
candidates, that is from the cycles in which they leave the input buffer, and
prints the longest interval and latency of each case. At 16 cells a tile it
fails when an interval exceeds 1,080 cycles or a latency 1,100. ``make
bench-16`` runs it with ``workload`` and ``intervals`` at 16 cells.

Event sequence
~~~~~~~~~~~~~~

The chain control runs every event through the same sequence:

#. start, when the first candidate is ready to leave the input buffer. The
   configuration beat leaves in the same cycle. When the previous event's
   drain starts in the same cycle, which is the usual case at full rate, the
   drain marker takes the head one cycle after the first candidate.
#. the load, one candidate a cycle into the chain and to the event buffer,
   one cycle for the drain marker, and one cycle more for each survivor read
   of the previous event that finds the write queue full,
#. for each sweep, a pass that ends in the cycle in which the last mask of
   the sweep becomes final (P - 2 cycles after the last candidate in the load
   pass, P + 2 cycles after the start of a rotation), two cycles in which the
   tiles' status reaches the control, and a wait x_s until the sweep's last
   refit has landed and every tile reports idle. The cycle that ends the wait
   also starts the next rotation or the drain.

The drain of one event overlaps the load of the next, so the interval between
events is the sequence from one start to the next. The wait x_s follows from
the refit pipeline. Without refits it is 2 cycles. A single refit in a cell
whose mask becomes final in the pass's last cycle ends it after E + 11 cycles,
where E is the engine latency (at most 24 cycles, see Refit). R_s refits need
R_s read cycles at the port, and a tile with r_s of them needs I (r_s - 1)
cycles more than one, where I = 4 is the engine interval. In a rotation every
mask becomes final in the pass's last cycle. In the load pass a cell asks for
its refit as soon as the last candidate has passed it, and the r_1 refitting
cells of the busiest tile become final at least r_1 - 1 cycles apart, so that
tile's tail is shorter by that much. This gives

.. math::

   x_1 \le E + 11 + (I - 1)(r_1 - 1), \qquad
   x_s = E + 11 + \max(R_s - 1,\; I (r_s - 1)) \quad (s \ge 2).

The port has no free cycle during a full-rate load, so a survivor read of the
previous event that meets a candidate moves one write into the queue, and only
the reads that come with Q = 15 writes held back stop the load. With N
candidates and S survivors of the previous event, the interval and the latency
are

.. math::

   T = N + \max(0, S - Q) + P + 1 + x_1 + \sum_{s \ge 2} (P + 4 + x_s),

   \Lambda \le 2P + 18 + H + x_1 + \sum_{s \ge 2} (P + 4 + x_s), \qquad
   H = \min(\max(0, S - Q),\; P - N + 8).

After a full load the held-back writes and the last survivor reads take the
port for about Q + P - N = 27 cycles at most. That delays only the first
tiles' load-pass refits, whose masks become final first, so the bound on x_1
stands.

In the latency, 9 + H cycles are the longest stay of the last candidate in the
input register and input buffer. H counts the previous event's survivor reads
that stop the load after the last candidate has arrived. Such a read finds the
queue full, so H is at most S - Q. The last candidate arrives only after N - 8
candidates have left the input buffer, and the previous event's last survivor
read comes within P cycles of the drain's start, so H is also at most P - N + 8,
20 cycles for a full event at any size. H reaches that when the previous event
has Q + 20 survivors in its first cells, which reach the tail last
(``lone_between_full``). P + 9 cycles bring the lowest-index survivor and the
drain's end marker through the drain rotation and the west turn to the output
queue, read the survivor's record and send it through the output registers.
Survivor reads keep their place ahead of the writes, so a drain is not slowed
by the next load. The formulas are upper bounds, since x_1 assumes the busiest
tile to be the last one and its refitting cells to be its last ones, and the
latency assumes a receiver that keeps up with one beat a cycle. Above 16 cells
a tile a load also waits for the records that the previous event releases at
the end of its drain when the two events need more than 256, which T leaves
out.

The table gives the bounds with E = 24, P = 140 at 16 cells a tile, 60 at 6 and
156 at 18. For the workload it takes the largest figure of any of its events in
each column, so the bound holds for every event. The measured figures are those
of the testbench on the RTL of commit b864446: ``+test=workload``,
``+test=intervals`` and ``+test=throughput`` at each size (``make bench-6
bench-16 bench-18``). The workload's measured interval is the mean over its
events and its latency the worst. The receiver holds 16 beats in the workload
and intervals runs and 255 in the throughput run, and neither paces the drain.

.. list-table::
   :header-rows: 1
   :widths: 30 6 12 10 12 8 8 8 8

   * - event
     - S
     - R_1, R_2, R_3
     - r_1, r_2, r_3
     - x_1, x_2, x_3
     - T
     - latency
     - T measured
     - latency measured
   * - workload at 16
     - 83
     - 68, 41, 17
     - 12, 8, 3
     - 68, 75, 51
     - 819
     - 800
     - 787
     - 763
   * - 16 refits in one tile in every sweep, at 16 (``refit_one_tile``)
     - 80
     - 52, 39, 16
     - 16, 16, 16
     - 80, 95, 95
     - 892
     - 876
     -
     - 856
   * - every track refitted in every sweep, all surviving, at 16, after an
       event with 80 survivors
     - 80
     - 128, 128, 128
     - 16, 16, 16
     - 80, 162, 162
     - 1,026
     - 1,010
     -
     -
   * - the same, back to back (``full_back_to_back``)
     - 128
     - 128, 128, 128
     - 16, 16, 16
     - 80, 162, 162
     - 1,074
     - 1,010
     - 1,068
     - 981
   * - the same after 35 lone tracks (``lone_between_full``)
     - 35
     - 128, 128, 128
     - 16, 16, 16
     - 80, 162, 162
     - 981
     - 1,010
     - 974
     - 1,000
   * - workload at 6
     - 32
     - 30, 24, 16
     - 6, 5, 2
     - 50, 58, 50
     - 412
     - 441
     - 394
     - 426
   * - every track, back to back, at 6 (``full_back_to_back``)
     - 48
     - 48, 48, 48
     - 6, 6, 6
     - 50, 82, 82
     - 484
     - 500
     - 476
     - 469
   * - the same after 35 lone tracks, at 6 (``lone_between_full``)
     - 35
     - 48, 48, 48
     - 6, 6, 6
     - 50, 82, 82
     - 471
     - 500
     - 466
     - 492
   * - every track, back to back, at 18 (``full_back_to_back``)
     - 144
     - 144, 144, 144
     - 18, 18, 18
     - 86, 178, 178
     - 1,192
     - 1,112
     - 1,184
     - 1,081
   * - the same after 35 lone tracks, at 18 (``lone_between_full``)
     - 35
     - 144, 144, 144
     - 18, 18, 18
     - 86, 178, 178
     - 1,083
     - 1,112
     - 1,078
     - 1,104

The one-busy-tile event gave 1,123 cycles with an engine interval of 8 and
refits only after the load. With the interval at 4 and the load-pass refits
overlapping the load, its bound is 892. The run measures its latency only,
because the case holds one event.

By the bounds the interval of 1,080 cycles holds from 6 up to 16 cells a tile
(1,074 at 16, 1,133 at 17), and the latency of 1,100 cycles up to 17 (1,061 at
17, 1,112 at 18). At 18 cells neither holds: full events back to back run 1,184
cycles apart, and after 35 lone tracks the last survivor of a full event leaves
1,104 cycles after its last candidate. When an event needs more than the
interval, the block holds back candidate credits, so no candidate is lost.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 38 20 30

   * - clock
     - source
     - period
     - clocks
   * - ``clk``
     - port ``clk``
     - 740.7 ps, 10 ns in shift and capture
     - tiles, SRAMs, chain, MBIST and all other logic
   * - ``axi_clk``
     - output of ``u_axi_clock_gate``, which gates ``clk`` with
       ``axi_aclken``
     - 1481.5 ps
     - AXI4-Lite slave and configuration registers
   * - ``tck``
     - port ``jtag_tck``
     - 20 ns, asynchronous
     - TAP

``axi_aclken`` is high in every second core cycle, the one that ends on a
rising edge of the chip's 675 MHz AXI clock, so ``axi_clk`` has its rising
edges on every second ``clk`` edge. Paths between ``clk`` and ``axi_clk`` are
synchronous, single-cycle paths of the faster clock. The counters run on
``clk``, and a write clears a counter at the ``clk`` edge that is also the
``axi_clk`` edge ending the write. The only crossings are between ``tck`` and
``clk``: the MBIST start level, which goes through a two-flop synchronizer into
``clk``, and the MBIST done flag, which goes through one into ``tck``. The
MBIST result is static while done is high and is read only behind the
synchronized done flag, so its bits need no synchronizer. The synchronized flag
falls two ``tck`` edges after done, so the core reset, which clears done and
the result at the same ``clk`` edge, clears the synchronizer at once. A new run
clears the result after done has fallen, and the instruction scan between
loading ``MBIST_CTRL`` and capturing ``MBIST_STATUS`` outlasts the
synchronizer.


Clock tree
~~~~~~~~~~

The tree is checked on the final layouts of both levels, the top read flat
with its eight tiles, in every mode at SS, TT and FF.

Every pin on the clock network, the pins of buffers and gates as well as the
clock pins of registers, latches and SRAMs, must see at most 60 ps of slew.
That is sign-off's limit in ASAP7, which sign-off reads at TT alone. We hold
every corner to it, so the tree has to be built for it at SS. A tighter limit
set in the SDC with ``set_max_transition -clock_path`` would take its place.

The tree builder holds its slew goal at the registers only, and the top's
upper tree nets run up to 200 um, mostly on M6 and M7. The top's ECO stage
therefore reads every clock net at SS on sign-off's parasitics against 55 ps.
A tree buffer whose own output is slow is upsized. On a net whose wire is to
blame, a copy of the driver beside it takes the loads that are not slow, so
the slow branch keeps the driver to itself and no branch gains a stage.

Skew matters only between registers that exchange data. The skew of a path is
the capture register's clock latency less the launch register's, each with the
derate of its own check and with the credit for their common path. A late
capture uses up hold margin, an early one setup margin. The margin of a path is
its slack with both clocks at the same time: for setup the period less the
uncertainty, setup time and data delay, for hold the data delay less the hold
time and uncertainty. The target of a class at a corner is the window from
minus its smallest setup margin to plus its smallest hold margin, so that a pair
of the class that stays inside it meets timing on any path of the class. At a
stream port the outside register is the one that the port budget counts from,
the register nearest the mean clock arrival.

The tile's registers are classes of their own, and the flow's 30 ps skew
setting is only the tree builder's goal. The 37.7 ps that the tile of 72f4a34
spread at SS over every register included pairs that never exchange data and the
exit lockup latches; on the tile of e391cee its functional paths see -25.5 to
+24.8 ps at SS against their window of -36.5 to +50.0 ps.

The windows below are in ps, early capture first. They come from the target
check on the tile of e391cee and the top of df9cb52 after its ECO stage (runs
records "Tile: clock targets on the core of 395 rows" and "Top: laid out on the
395-row tile").

.. list-table::
   :header-rows: 1
   :widths: 16 42 8 11 11 12

   * - class
     - launch and capture
     - mode
     - SS
     - TT
     - FF
   * - chain links
     - token registers on either side of a tile's chain ports: the last cell
       of one tile, the boundary register of the next, the head, turns and
       tail
     - func
     - -181.9, +127.7
     - -357.0, +88.3
     - -449.6, +65.0
   * - refit bus
     - the spine's last stage and the tile's refit input registers
     - func
     - -140.2, +206.0
     - -301.9, +135.3
     - -387.9, +95.5
   * - control bus
     - the chain control and the tile's control edge registers
     - func
     - -209.0, +250.7
     - -347.6, +176.4
     - -423.2, +133.4
   * - scan edges
     - a top segment's lockup latch and the tile's first scan flop, the
       tile's exit latch and what follows it
     - shift
     - -282.1, +5,189.2
     - -508.9, +5,127.9
     - -636.5, +5,092.6
   * - candidate ports
     - the candidate port registers and ``cand_credit``'s register
     - func
     - -61.0, +99.4
     - -121.5, +60.1
     - -152.1, +39.1
   * - survivor ports
     - the survivor port registers and ``surv_credit``'s register
     - func
     - -179.4, +138.7
     - -260.2, +90.1
     - -305.3, +61.6
   * - AXI registers
     - registers on ``axi_clk`` and the ``clk`` registers they exchange
       data with
     - func
     - -231.6, +78.4
     - -380.2, +51.0
     - -457.8, +35.5
   * - tile registers
     - the tile's own registers, functional paths
     - func
     - -36.5, +50.0
     - -237.2, +32.1
     - -337.5, +22.1
   * - tile scan chains
     - neighbours on the tile's scan chains
     - shift
     - -9,723.5, +33.0
     - -9,809.8, +22.8
     - -9,854.0, +15.4

The lockup latches give the scan edges half a cycle of hold. The hold windows
are narrow where the flow's hold repair has padded a path with no skew to its
own margin, as on the tile's scan chains at FF.


Resets
------

``rst_n`` asserts the core reset at once and releases it through a two-flop
synchronizer, so the core leaves reset two ``clk`` edges after ``rst_n`` rises.
Every register except the synchronizers and the TAP has a synchronous reset,
because ASAP7 has no scan flop with an asynchronous reset. While the core reset
is asserted the AXI clock gate is held open, so ``axi_clk`` runs and the AXI
registers see the reset whatever ``axi_aclken`` does. ``jtag_trst_n`` resets
the TAP asynchronously, and the core reset also clears the TAP's done
synchronizer asynchronously. That clear is released from the core reset
synchronizer, when done is already low, and in scan mode it follows ``rst_n``
through the same bypass as the rest of the core.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - reset
     - what it does alone
     - minimum length
   * - ``rst_n``
     - Clears the chain, input buffer, event buffer state, refit queues and
       engines, output, credit counts, AXI slave, registers (to their reset
       values) and counters (to 0), the MBIST engine and its result, and the
       TAP's synchronized done flag. An open AXI transfer is dropped without a
       response. The SRAM contents are kept but no longer belong to any event.
       The TAP keeps the rest of its state and its MBIST start level. If that
       level is still high, a new MBIST run is requested after the release.
     - 16 ``clk`` cycles with ``clk`` running
   * - ``jtag_trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected and drops the
       MBIST start level. A run in progress stops and releases the SRAM port,
       and candidate credits resume. The core, the registers, the streams and
       an MBIST result already held are not touched.
     - one ``tck`` period (20 ns), released with ``jtag_tms`` high

Each unit and each tile registers the core reset once more at its input and
resets from that copy, so a register sees the reset from the second edge after
``rst_n`` falls. The MBIST engine resets from the synchronizer's output itself,
and sees the reset from the first edge. The 16 cycles cover that edge, the two synchronizer stages, at
least one edge of ``axi_clk`` with the gate held open, and every pipeline that
the reset must clear, with margin. The testbench run ``+test=reset_min``
applies each reset at its minimum length, alone and together. While the core
reset is asserted no port accepts a transfer: ``axi_awready``,
``axi_wready`` and ``axi_arready`` are low, and ``surv_credit`` is ignored.
``cand_credit`` is low from the second rising edge of ``clk`` after ``rst_n``
falls until the credits restart. The credit restart after reset is part of the
stream protocols in :doc:`interface`.


Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - mode
     - ``clk``
     - case analysis
     - purpose
   * - func
     - 740.7 ps
     - ``scan_mode`` 0, ``scan_en`` 0, MBIST select 0
     - normal operation
   * - mbist
     - 740.7 ps
     - ``scan_mode`` 0, ``scan_en`` 0, MBIST select 1
     - March C- at speed
   * - tap
     - 740.7 ps
     - ``scan_mode`` 0, ``scan_en`` 0, MBIST select free
     - TAP at 50 MHz, MBIST control and status
   * - shift
     - 10 ns
     - ``scan_mode`` 1, ``scan_en`` 1
     - scan shift on the ``clk`` root
   * - capture
     - 10 ns
     - ``scan_mode`` 1, ``scan_en`` free
     - scan capture, with the ``scan_en`` edges before and after it

The tile has func, shift and capture only. Capture leaves ``scan_en`` free at
both levels, so its path from the pin to every scan flop is timed from its 40%
budget, and the shift and functional paths are both timed at 10 ns. In the test modes the AXI clock gate
is open, so ``axi_clk`` is not a separate clock there. With ``scan_mode`` high
the clock gates are forced open, the core reset follows ``rst_n`` directly, the
SRAM outputs are bypassed and the MBIST start level is blocked.


Floorplan
---------

The die is about 5:3, wider than tall. The tiles stand in two rows of four with
channels of 12 um at most between them. The top row is placed R0 and the bottom
row R180, so that every tile's south edge, which carries its spine ports, faces
the spine, and the ring runs east along the top row and west along the bottom
row. The spine between the rows holds the eight SRAMs in a line, in pairs whose
pin edges face a shared strip of interface logic, and the arbiter, chain
control, AXI, TAP and MBIST logic. A west strip holds the candidate pins, their
port registers, the chain head and the tail. An east strip holds the survivor
pins, their port registers and the east turn. The AXI4-Lite, JTAG, scan, clock
and reset pins are on the south edge and reach the spine through the channels,
or over the bottom tiles on M7 with no repeater over a tile.

The plan sized the tile from about 38,000 placed cells, about 8,900 of them
scan flops at 0.36 um2 and the rest at about 0.093 um2, so about 5,900 um2 of
cells and a core of 5,900 / 0.68 = 8,680 um2, 93.2 um square. The first
synthesis with the Kalman engine gave 72,200 cells a tile at 16 cells a tile,
about 612,000 in the block, and 51,082 a tile at 6, about 447,000 in the block
(runs record "Trial synthesis: cell counts, chain cells a tile and the tile's
outline"). The engine and the tile's fixed logic are about 39,000 cells of each
tile, so the count stays about half as large again as the requirements' 330,000
even at 6, and the design is neither padded nor cut to meet it. The sizes below
follow from the synthesis at 6; the core, outline, channels, strips and die
are those that the floorplan builds.
The die, spine and strips are derived as in the runs record "Top floorplan and
first placement".

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - derivation
   * - tile cell area
     - 7,634 um2 with the flops counted as scan flops and with the tap cells
   * - tile core
     - 7,634 / 0.68 = 11,227 um2 was the plan's figure. The netlist that
       placement takes, with its scan flops, lockup latches and taps, covers
       7,818 um2, and the core is 395 rows of 0.27 um by 1,975 sites of
       0.054 um, a square of 106.65 um at 68.7%
   * - tile outline
     - 106.65 um and a margin of 1.08 um on each side, 108.81 um square,
       11,840 um2
   * - channels
     - 10.422, 9.990 and 9.990 um, under the limit of 12 um. They carry the
       clock, the supply straps and the wires of the south pins.
   * - west and east strips
     - 26.352 um and 24.300 um, for the stream pins, the 515 port registers
       of each stream, the head, tail and turns
   * - die width
     - 26.352 + 4 x 108.81 + 10.422 + 2 x 9.990 + 24.300 = 516.294 um
   * - spine
     - at least 86.4 um for routing: three 512-bit buses run along it
       (candidate write data, refit records and survivor records), about
       1,536 wires, which need about 43 um of M4 and M6 tracks at full use and
       about 86 um at half use. It is raised to 93.960 um so that the die is
       near 5:3. The 42.0 um SRAMs leave about 26 um of rows above and below
       them.
   * - die height
     - 0.270 + 2 x 108.81 + 93.960 = 311.850 um, the first 0.270 um being the
       offset that puts the turned tiles' pins on the top's tracks
   * - aspect
     - 516.294 / 311.850 = 1.656, against 5:3 = 1.667; 161,006 um2 against
       the outline's 162,000 um2

One SRAM pair stands under each tile column, in the middle of the spine. The
left macro of a pair is mirrored so that both pin edges face a 10.8 um strip
between them, which holds their address, data and read registers.

The 68% is checked on the tile's netlist as placement takes it, with its scan
flops, lockup latches and taps, within one point. That netlist has 52,345 such
cells of 7,818 um2, 2.4% more than the 7,634 um2 above, and filled 69.8% of the
core of 392 rows (105.84 um square) that release 1.0 kept. The core of 395 rows
holds it at 68.7% (runs records "Tile: core of 395 rows for the utilization
target" and "Tile: clock targets on the core of 395 rows"). The tile is then
108.81 um square,
11,840 um2, inside the tile's outline goal of 11,500 to 11,900 um2, and the
die 516.294 by 311.850 um, under the top's 162,000 um2. The routed tile, with
the repair's buffers, the hold buffers of the scan links and the clock tree,
fills 74.7%.


Power and IR drop
-----------------

The supply comes from a bump array at 50 um pitch over the whole die, 10
columns by 6 rows with VDD and VSS alternating (30 of each), centred on the
die. Each bump has a 16 um pad. The tile grid has M1 rails and straps on M5 and
M6 at 5.4 um, with its power pins on the M6 straps. The top has the same rails
and M5 and M6 straps between the macros, M7 straps every 5.4 um (VDD and VSS in
turn) off the tiles, M7 straps of the tiles' own over them, and a mesh on M8
and M9. Tiles route signals on M1 to M6, and the top on M1 to M7.

The grid's sizes follow from the current. At the workload's 350 mW the top
draws 500 mA a rail, 16.7 mA through each of the 30 bumps of a rail, and each
tile 45 mA (31.7 mW). The drop analysis takes M7 to M9 at 0.4 ohm a square, so
a 2 um strap on M8 or M9 has 0.2 ohm/um. With one pair of 1.6 um straps every
25 um, as first built, the first 25 um from a bump carried about 4 mA in each
direction and dropped 20 mV, most of the 34 mV measured. The mesh therefore
fills M8 and M9 with 2 um straps, VDD and VSS in turn every 3 um with the 1 um
gap that the deck asks between wide straps, which puts two or three straps of
its own rail under each pad. M8 and M9 carry no signals, and the deck allows a
strap of up to 2 um.

Sign-off's analysis draws a hardened block's whole current from the middle of
each of its supply pins. A tile's 45 mA thus leaves its 20 VDD pins on M6
(0.288 um at 0.38 ohm a square, 1.32 ohm/um) at the tile's centre line, 2.25
mA a pin. An M7 strap 2.5 um away cost about 5 mV there, and the drop of a tile
depended on where the die's M7 straps happened to cross it. The tiles' M7
straps are therefore placed on the tile, from its west edge: every 5.4 um from
2.7 um, and a VSS and VDD pair 0.5 um either side of the centre line. The south
pins, whose M7 wires run north over the bottom tiles, are spread over the
room that these straps leave free. The run record of the top's grid gives the
drop of each step.

The static IR-drop limit is 3% per rail at 1.25 times the power of a full event
with heavy sharing, where every cell compares and all eight engines run. The
drop scales with the current, so the limit is 3% / 1.25 = 2.4% at the
workload's power. The tile's drop adds to the drop in the top's grid above it,
so the 2.4% is shared as 0.8% inside the tile and 1.6% in the top grid, both at
the power of the workload run. Each SRAM is taken at 3 mW, 24 mW for the eight.
That figure rests on the typical-only SRAM model and is an estimate.


Threshold voltages
------------------

SLVT cells are at most 28% of the cells of each level, and the rest are RVT or
LVT. SLVT is meant for the chain step (six 12-bit compares, the residual claim
and the hit count in one cycle), the multiplier stages of the engine and the
candidate input path, which arrives with 35% of the period left. The trial
synthesis of the tile put SLVT on 20.9% of its cells at 6 cells a tile. The
repair after the clock tree raises the share, so the tile flow then returns the
SLVT cells with the most setup slack to LVT until the share is at 27%. The
routed tile has SLVT on 20.5% of its cells (runs record "Tile: SLVT held under
its limit after the clock tree"). Synthesis checks the share of every level and
fails above 28%.


Scan
----

There are 32 scan chains, shifted at 100 MHz on the ``clk`` root. Each tile has
four chains (``scan_in[3:0]`` to ``scan_out[3:0]`` of the tile). Each top chain
is a segment of top flops, a lockup latch, one chain of one tile, and the
tile's exit lockup latch. A lockup latch is also placed where a chain passes
between ``clk`` and ``axi_clk`` flops. The chains are ordered by placement and
their lengths are within 2% of each other. With the flop counts of the trial
synthesis at 6 cells a tile (8,571 a tile and 12,813 at the top, about 81,400
in all) a chain has about 2,540 flops, of which about 2,140 are in its tile and
about 400 in its top segment. 2% is then about 50 flops, and one load at 100
MHz takes about 25 us. The TAP registers and the synchronizers with
asynchronous resets are not scanned.
