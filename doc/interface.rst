Interface of muharraq-rxeq
==========================

This note fixes what is seen at every port of ``rxeq_top`` and ``rxeq_lane``
and in every register reachable over the ring. The testbench and the
reference model are written from it. Numbers that verification needs are
given once, here.

``HIDDEN`` (H) is the number of hidden channels, 1 or 2, and is a parameter of
``rxeq_top``, ``rxeq_lane`` and ``rxeq_bp``. Every figure below is for H = 2
unless it is written as a function of H.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - shift period
     - reset
     - what the reset clears
   * - ``cclk``
     - 711.111 ps
     - 10 ns
     - ``crst_n``
     - every ``cclk`` register of the top and of all four partitions
   * - ``rclkN`` (``rclk`` in a partition)
     - 1505.882 ps
     - 10 ns
     - ``rrstN_n`` (``rrst_n``)
     - input register and write side of lane N's elastic buffer
   * - ``rgclk``
     - 5 ns
     - 10 ns
     - ``rgrst_n``
     - ring nodes and the ring side of every control handshake

Every reset is active low and asynchronous at the port. Each domain has its
own reset synchronizer (two flops, asynchronous assertion, synchronous release).
Only the synchronizers have asynchronous clears. Control state (valid bits,
pointers, state machines, counters, ring registers) resets synchronously from
the synchronized reset. Datapath registers have no reset and are qualified by
valid bits.

Minimum reset length. Each reset must stay low for at least four periods of
every clock that it clears, at the frequency that clock runs at, so that the
synchronizer catches it while the clock may be stretched by the source's own
start-up:

.. list-table::
   :header-rows: 1

   * - reset
     - func minimum
     - shift minimum
     - derivation
   * - ``crst_n``
     - 2.9 ns
     - 40 ns
     - 4 x 711.111 ps; in shift 4 x 10 ns
   * - ``rrstN_n``
     - 6.1 ns
     - 40 ns
     - 4 x 1505.882 ps
   * - ``rgrst_n``
     - 20 ns
     - 40 ns
     - 4 x 5 ns

The elastic buffer's cross-domain reset sequence (below) lengthens each reset
internally by the time the other domain needs, so no external reset has to
cover another clock's synchronizers. Every clock must run while its reset is
low. In ``shift`` (``test_mode`` = 1) each reset synchronizer passes its port
directly, so the tester controls every reset.

``cclk`` must also run at its rate while ``crst_n`` is high. With ``cclk``
stopped the elastic buffers overflow, and words can be lost without a merge
restart. OVERFLOWS can then miss events, because it counts through a toggle
that two events in one stop cancel.

What a reset of one domain alone does:

* ``crst_n`` alone. All ``cclk`` logic of top and partitions returns to its
  reset state: merge flushed, alignment restarted, capture banks emptied,
  engine and weight update idle, weight banks re-initialised (about 40 cycles),
  the default weight set sent again as set 0. Both sides of every elastic buffer
  go through the hold sequence. The ``cclk`` copies of ring controls return to
  their defaults and take the ring registers' values again at the next
  handshake load (within 40 ``rgclk`` cycles). A status that the handshake
  has already loaded stays held through the reset until the ring side takes
  it, and a load that falls in the reset is made when the reset ends.
  ``dec_valid`` stays low until alignment completes again.
* ``rrstN_n`` alone. Lane N's input register and write side stop; both pointers
  of lane N's buffer clear through the hold sequence; lane N's read side drops
  ``dec_ready`` and delivers no word until it has refilled. The top sees lane N
  leave, flushes all four merge FIFOs and restarts alignment. The other lanes
  keep running. Ring registers and weights are unchanged, and so are lane N's
  OVERFLOWS and UNDERFLOWS. Both are counted in ``cclk``, so ``crst_n`` clears
  them and ``rrstN_n`` does not.
* ``rgrst_n`` alone. Every ring register returns to its default and every ring
  node drops the packet it holds. The running ``cclk`` configuration does not
  change: the four-phase handshake loads its ``cclk`` copy only on a rising
  request, and a ring reset only lowers the request. The next handshake after
  the reset carries the default values into ``cclk``.

A reset ends at the third rising edge of its clock after its port rises, when
the synchronized reset has released both synchronizer stages. A transfer in the
cycle after that edge is accepted. No port accepts a transfer while the logic
behind it is in reset: lane samples
are dropped while the write side is held, ring bytes entering a node in reset
are dropped, ``wt_*`` and ``cap_*`` are ignored by a receiver in reset.

Outputs are undefined from power-up until their reset has been low at two
rising edges of their clock. The synchronizers clear their stages on the
reset's level, but outputs with a synchronous reset take it only at a clock
edge. ``ring_out_valid``, for one, may be high for a cycle before ``rgrst_n``
has been low at two rising ``rgclk`` edges.

Modes
-----

``func`` has ``scan_en`` = 0 and ``test_mode`` = 0. ``shift`` has both at 1
and every clock at 100 MHz. In ``shift`` every clock gate is open through its
test enable and every reset synchronizer is bypassed.

Ports of ``rxeq_top``
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``lane0_data`` .. ``lane3_data``
     - in
     - 240
     - ``rclkN``
     - south, under lane N
     - 40 samples a cycle, sample i at bits [6i+5:6i], sample 0 first in time
   * - ``rclk0`` .. ``rclk3``
     - in
     - 1
     -
     - south, under lane N
     - recovered clock of lane N
   * - ``rrst0_n`` .. ``rrst3_n``
     - in
     - 1
     - async
     - south, under lane N
     - reset of lane N's ``rclk`` side
   * - ``dec_data``
     - out
     - 160
     - ``cclk``
     - north
     - merged decisions, lane N at bits [40N+39:40N]
   * - ``dec_valid``
     - out
     - 1
     - ``cclk``
     - north
     - ``dec_data`` holds a word
   * - ``cclk``, ``crst_n``
     - in
     - 1
     -
     - north, centre
     - core clock and its reset
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``rgclk``
     - east
     - ring bytes in
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``rgclk``
     - east
     - ring bytes out
   * - ``rgclk``, ``rgrst_n``
     - in
     - 1
     -
     - east
     - ring clock and its reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - east
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - by chain
     - east
     - chains 0 to 3 ``cclk``, 4 to 7 ``rclk0`` to ``rclk3``, 8 ``rgclk``

Ports of ``rxeq_lane``
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
   * - ``rclk``, ``rrst_n``
     - in
     - 1
     -
     - south
   * - ``lane_data``
     - in
     - 240
     - ``rclk``
     - south
   * - ``cclk``, ``crst_n``
     - in
     - 1
     -
     - north
   * - ``dec_data``, ``dec_valid``, ``dec_ready``
     - out
     - 40, 1, 1
     - ``cclk``
     - north
   * - ``cap_data``, ``cap_valid``, ``cap_last``
     - out
     - 64, 1, 1
     - ``cclk``
     - north
   * - ``wt_valid``, ``wt_addr``, ``wt_data``, ``wt_commit``, ``wt_set``
     - in
     - 1, 4, 8, 1, 4
     - ``cclk``
     - north
   * - ``dsk_delay``, ``dsk_shift``, ``dsk_load``
     - in
     - 6, 5, 1
     - ``cclk``
     - north
   * - ``node_id``
     - in
     - 3
     - static
     - north
   * - ``rgclk``, ``rgrst_n``, ``ring_in_data``, ``ring_in_valid``
     - in
     - 1, 1, 8, 1
     - ``rgclk``
     - east
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 6
     - test
     - east
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``rgclk``
     - west
   * - ``scan_out``
     - out
     - 6
     - test
     - west

Partition scan chains: 0 to 3 ``cclk``, 4 ``rclk``, 5 ``rgclk``. The RTL ties
the scan outputs low, and the layout stitches the chains by location after the
first global placement. At the top, chain k of 0 to 3 runs from ``scan_in[k]``
through the top's own ``cclk`` flops and then through chain k of ``u_lane0`` to
``u_lane3`` to ``scan_out[k]``. Chain 4 + n is ``u_laneN``'s ``rclk`` chain, and
chain 8 runs through the top's ``rgclk`` flops and then chain 5 of each
partition. Each scan flop drives the next scan input from QN, so a chain of an
odd number of flops inverts. ``scan_out`` has no defined value in functional
mode. In ``shift`` (``scan_en`` and ``test_mode`` high) the reset synchronizers
pass their ports, so a reset port held high clears nothing.

Arithmetic
----------

All values are two's complement. ``>>>`` is an arithmetic shift right (floor),
and ``sat(v, n)`` clamps v to the n-bit signed range.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample x
     - 6 bits signed
   * - weights w1[h][t], w2[h][t], biases b1[h], b2
     - 8 bits signed
   * - layer-1 sum s1
     - 16 bits signed
   * - activation a
     - 8 bits signed
   * - layer-2 sum y
     - 19 bits signed
   * - decision d
     - 2 bits, 0 to 3 for the levels -3, -1, +1, +3
   * - error err
     - 5 bits signed

Within one word the 20 output symbols are n = 0..19, and the word's window is
x[-2..21]. Word k of a lane holds stream symbols 20k-2 to 20k+17, so the window
of word k is stream samples 20k-4 to 20k+19 and is complete as soon as half
entry k has been read. The first half entry after a read-side restart only
fills the window and gives no word. For h in 0..H-1:

* s1[h][m] = 16 b1[h] + sum over t of w1[h][t] x[m-1+t], for m = -1..20
* a[h][m] = sat(s1[h][m] >>> 4, 8), and mask[h][m] = 1 where s1 >>> 4 lies in
  -128..127, else 0
* y[n] = 64 b2 + sum over h and t of w2[h][t] a[h][n-1+t], for n = 0..19
* d[n] = 3 if y >= 1024, 2 if 0 <= y < 1024, 1 if -1024 <= y < 0, else 0
* e[n] = y[n] - 512 (2 d[n] - 3), and err[n] = sat(e[n] >>> 5, 5)

Decision symbol n of a 40-bit word lies at bits [2n+1:2n].

Parameters have an index p, used on ``wt_addr`` and in the weight bank:

.. list-table::
   :header-rows: 1

   * - parameter
     - index p
     - at H = 2
     - default
   * - w1[h][t]
     - 3h + t
     - 0 to 5
     - w1[0] = (0, 16, 0), w1[1] = (0, -16, 0)
   * - b1[h]
     - 3H + h
     - 6, 7
     - 0
   * - w2[h][t]
     - 4H + 3h + t
     - 8 to 13
     - w2[0] = (0, 32, 0), w2[1] = (0, -32, 0)
   * - b2
     - 7H
     - 14
     - 0

At H = 1 the defaults are w1[0] = (0, 16, 0) and w2[0] = (0, 64, 0). Both sets
pass a clean sample through as y = 64 x.

Gradients of one record, with err in place of the error and a common factor
of 16 so that every term is an integer:

* g_w2[h][t] = 16 sum over n of err[n] a[h][n-1+t]
* g_b2 = 1024 sum over n of err[n]
* delta[h][m] = mask[h][m] sum over t of w2[h][t] err[m+1-t], with err outside
  0..19 taken as 0
* g_w1[h][t] = sum over m of delta[h][m] x[m-1+t]
* g_b1[h] = 16 sum over m of delta[h][m]

a, mask and delta are recomputed from the record's window with the weight set
that the record names.

Lane data path
--------------

Elastic buffer
~~~~~~~~~~~~~~

``lane_data`` is registered on every ``rclk`` edge. Each registered word is
written on the next edge into entry ``wptr[2:0]`` of eight 240-bit entries, and
``wptr`` (4 bits) steps. ``wptr`` and ``rptr`` travel to the other side as
4-bit Gray codes through two-flop synchronizers. On the ``cclk`` side the
occupancy is the synchronized write pointer less ``rptr``. In each cycle in which
the occupancy is at least 1 the read side reads one half entry, the lower half
(samples 0 to 19) first, and ``rptr`` steps after the upper half. A cycle with
no read carries no word. Core capacity is 28.125 GSa/s against 26.5625 GSa/s,
so 5.56% of core cycles carry no word at nominal rates.

The read side never stalls the write side. An overflow (a write while the write
side's copy of ``rptr`` shows eight entries in use) and an underflow (the read
side sees an occupancy above 8) are counted in the lane's status registers. An
underflow also restarts the read side through the hold sequence.

Hold sequence. The write side is held (``wptr`` = 0, no writes) while its own
reset is active or while the read side's held flag, synchronized into ``rclk``,
is set. The read side is held (``rptr`` = 0, no reads, ``dec_ready`` = 0) while
its own reset is active, or while the write side's reset flag, synchronized into
``cclk``, is set, and afterwards for at least 16 cycles and until its
synchronized write pointer has read zero for two successive cycles. The 16
cycles cover the time that the held flag needs to reach the write side and the
cleared pointer to come back (two ``rclk`` synchronizer stages, one ``rclk``
edge and two ``cclk`` stages, under 6 ns). ``dec_ready`` rises when the read
side leaves the hold.

Equalizer, slicer and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each word read from the buffer passes layer 1, layer 2 and the slicer in a
fixed number of cycles. The lane's latency, from the cycle in which a word's
last half entry is read to the cycle in which its decisions are on the
partition's ``dec_data`` with ``dsk_delay`` = 0, is at most 12 cycles and the
same for every word.

Weights. ``wt_valid`` writes ``wt_data`` into shadow parameter ``wt_addr``.
``wt_commit`` (one cycle, with ``wt_set``) makes the shadow set current: the
first word read from the buffer after the commit cycle, and every later one,
is computed with it in both layers, and every earlier word with the old set.
Commits must be at least 16 cycles apart. A write and a commit may come in one
cycle, and the write is then part of the committed set. After ``crst_n`` the
lane holds no weight set; it reads from the buffer but asserts neither
``dec_valid`` nor ``cap_valid`` until the first committed set reaches its words.

Capture. The lane numbers its valid words from 0 after each reset of its read
side or ``crst_n``. With capture enabled (ring register CTRL bit 0), every word
whose number is a multiple of 16 becomes a record, sent as four beats on four
successive cycles with ``cap_valid``, and ``cap_last`` on the fourth. Records
carry an 8-bit sequence number that counts records sent since ``crst_n``. The
first record after ``crst_n`` carries 0.

.. list-table:: Capture record (256 bits, beat b = bits [64b+63:64b])
   :header-rows: 1

   * - bits
     - field
   * - 143:0
     - window: sample x[j-2] at bits [6j+5:6j], j = 0..23
   * - 243:144
     - err[n] at bits [144+5n+4:144+5n], n = 0..19
   * - 247:244
     - weight set of the word
   * - 255:248
     - sequence number

Symbol shift and deskew
~~~~~~~~~~~~~~~~~~~~~~~

The slicer's words pass a symbol shifter and then the deskew line. With
``dsk_shift`` = s (0 to 19), output word k holds the last s symbols of slicer
word k-1 followed by the first 20-s symbols of slicer word k. The deskew line
delays words by ``dsk_delay`` = D (0 to 32) valid words: word k leaves when word
k+D enters, in the same cycle. ``dsk_load`` takes both values, and they apply
from the next word on. Words that were in the line before the load may leave
once more or not at all, and each word that leaves carries ``dec_valid`` only if
it was written since the last restart of the read side.

Alignment pattern
-----------------

The far-end transmitter sends the 20-symbol marker 3 0 3 0 1 2 2 1 3 3 0 0 2 1
1 2 0 3 1 2 (40-bit word ``40'h9C960F6933``, symbol 0 in bits [1:0]) at stream
symbols 2560j to 2560j+19 of every lane, in the same transmit cycle on all
lanes. Its period is 128 words.

A window of 20 symbols matches the marker when at most two of its symbols
differ from the marker's. The tolerance keeps lock and marker pops through
the occasional decision error, and random data still matches at a rate of
about one in 10^9 windows.

Lock rule, per lane. The detector looks at each pair of successive words from
``dec_data`` and tests the marker at all 20 symbol offsets. A marker found at
offset o in words k-1 and k starts at symbol o of word k-1 and is credited to
that word. An unlocked detector keeps one candidate, the word and offset of its
latest detection (the lowest offset where two match in one pair). The lane locks when the candidate's offset is found again
exactly 128 valid words after the candidate's word. A locked detector tests only
the expected place, every 128 valid words, and ignores detections elsewhere. It
unlocks after the marker is missing there three times in a row, and the search
then starts again. A deskew load resets the lane's detector.

Alignment sequence (``rxeq_align``):

1. Wait until all four lanes have ``dec_ready`` and lock.
2. Set each lane's ``dsk_shift`` so that its marker starts at symbol 0, with
   ``dsk_delay`` 0, and wait for the four lanes to lock again at offset 0.
3. Arm the measurement 64 valid words after lane 0's marker word. Each lane
   counts its valid words from its own marker word (its phase). Once every
   lane has seen its marker since the arming, each lane's phase is its lead
   in words. Arming half a period after lane 0's marker keeps every lane
   within 32 words of lane 0 on one marker, so a lead never wraps a period.
   Because lanes deliver their words at different phases, a measured lead can
   exceed the true lead by one word. A measured lead of 33 is loaded as 32,
   and a lead above 33 fails the attempt, which is counted and restarted. The
   merge FIFOs start on the marker words, so a deskew one word off only changes
   their fill.
4. Load each lane's lead as its ``dsk_delay`` and wait for all four to lock
   again.
5. Start the merge.

Merge
-----

Each lane has a merge FIFO of 24 words: 8 for idle-cycle and wander differences
and 16 for drift between lane rates. In the 1.7:1 derivative it has 20 words: 2
for idle-cycle differences, 1 from write to pop, 1 for a deskew that is a word
off, and 16 for either wander or drift, because lanes that share one rate only
wander, and lanes at distinct static rates, as in simulation, wander by well
under a word. At start, each lane's FIFO begins with that
lane's next word that matches the marker, so the four FIFOs start on one pattern period and not in
one common cycle. The start reaches the FIFOs seven cycles after the valid
word that follows the marker word of the last lane to lock in step 4. Every
lane's marker word of that period has passed at least eight cycles earlier,
so all four FIFOs begin on the marker words of the next period. A pop takes one word from every FIFO when all four hold one,
and the words go out on ``dec_data`` with ``dec_valid`` one cycle later. Every
128th pop is a marker pop, and all four words there must match the marker.

The merge flushes all four FIFOs and restarts alignment from step 1, and
counts a restart, when a lane drops ``dec_ready`` or unlocks, a FIFO is written
while full, or a marker pop finds a lane without the marker. A marker pop that
finds a lane without the marker outputs no word.

A lane whose rate runs ahead of the others gains one word of FIFO fill per
2,650 cycles for each 400 ppm of difference. That wait is part of the lane's
deskew: the latency bound below counts it with ``dsk_delay``. A common rate
offset from ``cclk`` changes no fill.

Latency
-------

From the cycle in which a word's last half entry leaves the elastic buffer to
the cycle in which it is on the top's ``dec_data``, the latency is at most 16
cycles plus the word's deskew. Its deskew is the time until D further valid
words of its lane have entered the deskew line, plus the cycles it waits in its
merge FIFO beyond 2 for other lanes' words. The partition takes at most 12 of
the 16 cycles and the top at most 4.

Training
--------

Capture banks. Each lane has two 256x64 banks. Its capture writer writes the
four beats of a record at addresses 4r to 4r+3, r = 0..63, and hands the bank to
the engine after record 63. It then fills the other bank if that one is free;
otherwise records are dropped and counted. The engine frees a bank when it has
read all 64 records.

Trained records. A record reaches the capture writer only if the lane's
alignment detector is locked at its first beat and a sample of its window
reaches the inner level (x of -8 or less, or of 8 or more). Without signal
every decision-directed error is the same, and training on it would move the
lane's biases to a solution that never locks again. The detector keeps its
lock for three missed markers after a loss of signal, so the window test is
what leaves out the records taken in that time. A record of an unlocked lane
is left out whole and is not counted in DROPPED_N. A record without signal
has its first three beats written and its last beat held back, so the next
record is written over it, and it is counted in DROPPED_N only if both banks
were full at its first beat. The lane still numbers and sends every record,
so CAP_SEQ is unchanged.

Engine. The engine takes full banks from the four lanes in turn, record by
record, and processes one record every 4 cycles overall. In the 1.7:1
derivative two engines, one for lanes 0 and 1 and one for lanes 2 and 3, each
take full banks from their two lanes in turn and process one record every 8
cycles, so each lane still gets one record every 16 cycles. Everything below
holds for both. A record whose weight
set is neither the lane's current nor its previous set is discarded and counted
as stale. The engine sums each parameter's gradient over a group of 16 of a
lane's processed records and then issues the group as 15 (7H + 1) accumulates
to the lane's weight bank, one per cycle, in parameter order.

Weight bank. Word p (0 to 7H) holds the accumulator of parameter p and word
32 + p its master weight, both 64-bit signed. The weight is the master rounded to
the nearest integer step, sat((master + 2^15) >>> 16, 8), so that a master
that moves by less than half a step leaves its weight unchanged. After ``crst_n`` the bank controller writes every master with its default
shifted left by 16 and clears every accumulator, and accepts nothing else until
then. An accumulate adds its value to its word. Accumulates may come in every
cycle, back to back on one word. Every accumulate is applied, in issue order,
and each sees the result of the ones before it; one issued in cycle c is in the
bank by cycle c + 6.

Weight update. U is ring register UPD_GROUPS, and values below 12 act as 12.
At the end of each group the groups accumulated on the lane since its last fold
are compared with U. The group with which they reach or pass U completes the
update, so lowering UPD_GROUPS below the groups already accumulated folds them
all at the next group. The update folds each parameter:
master = master - (accumulator >>> STEP_SHIFT), and the accumulator is
cleared, in one operation of the bank pipeline. The group bursts of that lane
are held back from the moment the group that completes the update has been
issued until the new set has been committed, so the fold holds exactly the
groups accumulated since the last fold. With training disabled the bursts are
held in the same way, and the fold is issued once training is enabled. The
lane's records then fill its capture banks and are dropped and counted in
DROPPED_N. The new weights are sent over ``wt_*`` in
parameter order, then committed with the next set number (mod 16). The top
keeps each lane's current and previous sets. After ``crst_n`` the default set
is sent and committed as set 0, which is then both the current and the previous
set.

Stale records. No input at the ports produces a stale record. The engine
reads a lane's records in the order they were captured, and when the lane's
set s + 1 is committed, at most 130 records of set s are still unread: two
banks of 64, one record between the buffer and the capture writer, and one
more in the cycles that the commit takes to reach the lane. Between two
commits the engine reads at least 16U - 20 of the lane's records, 172 at the
smallest U of 12, because only the group that follows a fold and the four
records behind it in the engine's pipeline can be read before that fold's
commit. Every record of set s is therefore read before set s + 2 is committed,
while s is still the current or the previous set. In the derivative the new
set streams into the register of the previous set, from the fold that makes
set s + 2, and the commit swaps it with the current set. Every record of set s
is read before that fold, and from the stream's first write until the commit a
record of set s is discarded and counted as stale. After ``crst_n`` the
previous set is never chosen while its number equals the current set's, so
the register's contents from before the reset are never used. The discard and STALE_N are
checked by the engine's own test (``tests/stale/run.sh``), which drives the
weight sets directly, and the testbench checks that STALE_N stays 0.

Step size. The gain from a sample to y runs through w1 and w2 of both hidden
channels, and one fold moves all four groups at once. With UPD_GROUPS 12 and
STEP_SHIFT 5 the first fold on lane 0 sets a post-cursor correction of about
three times the one that training settles on, and the symbol error rate
rises to 26%. The testbench therefore trains at UPD_GROUPS 12 and STEP_SHIFT
7. This is the smallest shift that kept every lane's rate at or below that of
the default set after each of eight updates, for the new set taking effect
100, 400 or 1,100 words after its update. STEP_SHIFT 6 is at the edge: lane
3 rose to 0.74% at the seventh update with 400 words (from word 100). With
UPD_GROUPS 16, STEP_SHIFT 6 rose above the default set's rate on every lane
and STEP_SHIFT 7 stayed at or below 0.002%.

.. list-table:: Symbol error rate (%) of each set over a lane's 163,840 decisions, UPD_GROUPS 12
   :header-rows: 1

   * - update
     - STEP_SHIFT 5, lane 0
     - STEP_SHIFT 7, lane 0
     - STEP_SHIFT 7, worst of lanes 1 to 3
   * - 0 (default set)
     - 0.177
     - 0.177
     - 0.185
   * - 1
     - 26.063
     - 0.000
     - 0.000
   * - 2
     - 38.834
     - 0.000
     - 0.000
   * - 3
     - 42.863
     - 0.000
     - 0.000
   * - 4
     - 42.249
     - 0.001
     - 0.000
   * - 5
     - 46.353
     - 0.000
     - 0.000
   * - 6
     - 46.353
     - 0.000
     - 0.000
   * - 7
     - 43.854
     - 0.000
     - 0.000
   * - 8
     - 43.854
     - 0.000
     - 0.000

The figures come from ``python3 model/train_convergence.py --step-shift N``
(options ``--groups``, ``--lag`` and ``--start`` for the other cases). It takes
every 16th word of a lane's stream in the test vectors as a record, from word
300 on, and lets each new set take effect 1,100 words after the record that
completes its update, as in the testbench's train run. Lanes 1 to 3 at
STEP_SHIFT 5 reach 13% to 20% at the first update. One wrong decision is
0.0006%.

Register ring
-------------

Bytes travel with ``ring_*_valid``. A packet is four bytes on four successive
valid cycles, and valid is low for at least one cycle between packets.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - bit 7 write, bits 6:4 node, bit 3 done, bits 2:0 zero
   * - 1
     - register address
   * - 2
     - data bits 15:8
   * - 3
     - data bits 7:0

Node 0 to 3 is lane 0 to 3, node 4 the top. The ring runs from ``ring_in`` through
the top's node, lane 3, 2, 1 and 0, and back out through the top. Each of the
five nodes delays bytes by one cycle, and the top's output register by one
more, so a packet leaves ``ring_out`` six ``rgclk`` cycles after it entered
``ring_in``. A node that matches the packet's node and finds done clear writes
the register (write) or puts its value into bytes 2 and 3 (read), and sets
done. Other packets pass unchanged. A write to a read-only or unused
address changes nothing and still sets done; a read of an unused address
returns 0.

Controls reach ``cclk`` as one held bus through a four-phase request and
acknowledge handshake that runs continuously. Each round loads the ``cclk`` copy
and samples the status values back, so a write takes effect, and a status value
is at most one round old, within 40 ``rgclk`` cycles. After ``rgrst_n`` every
read-only register reads its reset value until the first handshake round after
the reset, which ends within 40 ``rgclk`` cycles of the reset's end. In the
1.7:1 derivative ``WEIGHT_N_k`` reads 0 from ``crst_n`` until the lane's first
commit after it.

Bits that a row of the tables below does not list read 0, and writes to them
are ignored. RESTART reads 0.

.. list-table:: Top registers (node 4)
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - 0x5245
     -
   * - 0x01
     - CTRL
     - RW
     - 0x0003
     - bit 0 alignment enable, bit 1 training enable. While bit 0 is 0 the
       alignment stays at step 1, the merge does not run and ``dec_valid``
       stays low. Setting it starts the alignment
   * - 0x02
     - RESTART
     - WO
     -
     - a write restarts alignment
   * - 0x03
     - UPD_GROUPS
     - RW
     - 16
     - bits 7:0, groups between weight updates
   * - 0x04
     - STEP_SHIFT
     - RW
     - 14
     - bits 5:0
   * - 0x08
     - ALIGN_STATUS
     - RO
     - 0
     - bits 3:0 lanes locked, bit 4 merge running
   * - 0x09
     - RESTARTS
     - RO
     - 0
     - failed alignment attempts, saturating at 65,535. Every failed attempt
       is counted, that is each return of the alignment to step 1 from steps
       2 to 5 because a lane dropped ``dec_ready``, a lane unlocked in step 3
       or 5, a lane locked again off offset 0 in step 2, a lead was above 33,
       or the merge faulted. A RESTART write and clearing CTRL bit 0 are not
       counted
   * - 0x0A + N
     - DROPPED_N
     - RO
     - 0
     - records dropped, lane N, saturating at 65,535
   * - 0x0E + N
     - STALE_N
     - RO
     - 0
     - stale records discarded, lane N, saturating at 65,535
   * - 0x12 + N
     - WSET_N
     - RO
     - 0
     - bits 3:0 current set, bits 15:8 updates done (wraps at 256), lane N
   * - 0x20 + 8N + k
     - WEIGHT_N_k
     - RO
     - 0
     - lane N's current parameters 2k (bits 7:0) and 2k+1 (bits 15:8)

.. list-table:: Lane registers (node 0 to 3)
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - 0x4C00 + node
     -
   * - 0x01
     - CTRL
     - RW
     - 0x0001
     - bit 0 capture enable
   * - 0x08
     - STATUS
     - RO
     - 0
     - bit 0 ``dec_ready``, bits 7:4 current weight set
   * - 0x09
     - OVERFLOWS
     - RO
     - 0
     - elastic-buffer overflows, saturating at 255
   * - 0x0A
     - UNDERFLOWS
     - RO
     - 0
     - elastic-buffer underflows, saturating at 255
   * - 0x0B
     - CAP_SEQ
     - RO
     - 0
     - sequence number of the last record sent

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - accumulate and weight-update fold on one bank word
     - applied in issue order; the fold clears the sum of every accumulate
       issued before it, and a later accumulate adds to the cleared word
   * - back-to-back accumulates to one word
     - each adds to the result of the one before (bypass); none is lost
   * - ring write and hardware update of one register
     - the only registers written by hardware are read-only status copies,
       which a ring write does not change; counters that saturate are cleared
       only by their own domain's reset
   * - capture bank hand-over while the engine still reads the other bank
     - the writer fills the free bank; with neither bank free the record is
       dropped and counted, and the bank in the engine is never written
   * - ``dsk_load`` in traffic
     - the new shift and delay apply from the next word; words around the load
       may repeat or be lost, and the lane's detector restarts
   * - weight write and commit in one cycle
     - the write is part of the committed set
   * - two lanes' bursts for the engine's accumulate path
     - each lane has its own bank and port; bursts do not wait for each other
