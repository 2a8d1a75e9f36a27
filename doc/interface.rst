Vattern-RSE interface specification
===================================

Vattern-RSE takes one RICH event at a time from the event builder, finds up to four
Cherenkov rings in it and sends one two-beat result to the trigger merger exactly 352
core cycles after the event's trailer. This document gives everything that can be seen
at the ports and registers. The reference model follows it bit for bit, and the
testbench checks the design against both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock ``core_clk``, 80.16 MHz (12.475 ns)
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock ``apb_clk``, 25 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low
   * - ``hit_valid``
     - in
     - 1
     - ``clk``
     - hit word offered
   * - ``hit_ready``
     - out
     - 1
     - ``clk``
     - hit word accepted when high together with ``hit_valid``; driven from a flip-flop
   * - ``hit_data``
     - in
     - 32
     - ``clk``
     - hit, header or trailer word
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result beat offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - result beat taken when high together with ``res_valid``
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready`` in a read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - end of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - access refused, valid with ``apb_pready``
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - per chain
     - chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     - per chain
     - chain outputs

A cycle below is one period of ``clk``. A transfer on a valid/ready port happens in a
cycle when valid and ready are both high at the rising edge that ends it. The
event builder must keep ``hit_valid`` high and ``hit_data`` stable from the cycle in
which it offers a word until the word is accepted. The block does the same on the
result port.

Hit stream
----------

Every word carries its kind in bits 31:30.

.. list-table::
   :header-rows: 1

   * - kind
     - word
     - fields
   * - ``00``
     - hit
     - x [29:22], y [21:14], time [13:6], flags [5:0]
   * - ``01``
     - header
     - event number [29:14], event time [13:6], bits 5:0 unused
   * - ``10``
     - trailer
     - bits 29:0 unused
   * - ``11``
     - invalid
     - discarded

Coordinates are in pixel units from 0 to 255. The top five bits of x and y give the
coarse cell (32 by 32 cells of 8 by 8 pixels). Times are in units of the front end's
time stamp and wrap at 256. The flags are not used by the block.

An event is a header, up to 64 hits and a trailer. Words are framed as follows.

* A header opens an event. A header that arrives while an event is open abandons that
  event, which then gives no result, and starts a sweep of the seed map (see Clocks and
  resets) before the new event's first hit is taken. A hit taken in either of the two
  cycles before that header joins no cluster.
* A hit inside an open event is stored. Hits after the 64th are accepted and discarded,
  and the result's hit-overflow flag is set.
* A trailer closes the open event, which then produces exactly one result.
* A hit or trailer with no open event, and any word of kind ``11``, is accepted and
  discarded.
* The framing flag of a result is set when any word was discarded or an event was
  abandoned after the previous event's trailer, up to and including this event's
  trailer. Discarded overflow hits do not set it.

An event with no hits gives a result with no rings.

Admission
~~~~~~~~~

The block admits one event every 360 cycles. ``hit_ready`` is a flip-flop output, and
its value in cycle c is decided in cycle c - 1 from these rules, taken in order.

1. It is low while the core is in reset and while a sweep of the memories runs.
2. It is low in the 20 cycles after any accepted trailer (T + 1 to T + 20 for a trailer
   accepted in cycle T).
3. It is high when the admission window is open in cycle c.
4. Otherwise it is high exactly when it was low in cycle c - 1 while ``hit_valid`` was
   high with a word that is not a trailer.

Let T be the cycle of the last trailer that closed an event. The admission window is
open in cycle c when c >= T + 360 and beat 1 of that event's result was accepted in a
cycle before c. It is open after a core reset, once the sweep has ended.

So while the window is closed the block takes at most one word every two cycles, and
a waiting trailer keeps ``hit_ready`` low until the window opens. Under sustained
traffic a trailer is accepted exactly every 360 cycles. A stray trailer is treated as
any other trailer for the rules above, but it neither moves T nor produces a result.

Processing
----------

Seed map and clusters
~~~~~~~~~~~~~~~~~~~~~

Every stored hit increments the count of its coarse cell. A cell joins the cluster list
when a hit raises its count to exactly the cluster threshold (a threshold of 0 acts as
1). The list keeps the first 16 cells that join, in the order in which they joined;
later ones set the result's cluster-overflow flag. Counts saturate at 15. Cells are
counted per event, with a tag in place of clearing. The seed map keeps a 4-bit
generation as its tag, which an event takes only once the refresh has cleared it from
the whole map, and every word that does not belong to the open event is rewritten with
a zero count within 8 events. So an old count never comes back, and a ``TAG`` write
cannot bring one back either.

The lanes mark their histogram words with a 16-bit tag of their own, which no ``TAG``
write changes. So that no old count comes back when that tag recurs, every lane, seeded
or not, rewrites one histogram word per event with zero counts at the seed load. The
words are taken in address order (address = pass x 64 + bin), starting from word 0
after a core reset.

Pair search
~~~~~~~~~~~

The clusters are numbered 0 to 15 in list order. Their pairs are examined in 15 rounds
of eight disjoint pairs. Round r (0 to 14) examines, in this order, pair (15, r) and
then the pairs ((r + k) mod 15, (r - k) mod 15) for k = 1 to 7. A pair whose two
clusters both exist is a proposal when the squared distance of the two cells,
``(cx1 - cx2)^2 + (cy1 - cy2)^2`` in cell units, lies between the diameter limits
``D2_MIN`` and ``D2_MAX`` inclusive. Its midpoint is given by the sums
``sx = cx1 + cx2`` and ``sy = cy1 + cy2`` (0 to 62, in half cells).

Proposals are taken in round order and, within a round, in the order above. A proposal
is kept unless

* either of its clusters already belongs to a kept proposal,
* its midpoint is within 2 of a kept midpoint in both sums
  (``|sx - sx'| <= 2`` and ``|sy - sy'| <= 2``), or
* ``LANES`` proposals are already kept.

Kept proposal k seeds lane k. The other lanes are empty for this event. One ring
therefore seeds at most half as many lanes as it has clusters. With six lanes a ring of
12 or more clusters can still take every lane before a second ring's pairs come up.

Lanes
~~~~~

A seeded lane's centre is ``cx = 4 * sx + 4`` and ``cy = 4 * sy + 4`` in pixel units.
For every hit that a pass issues, the lane computes

* ``dx = x - cx`` and ``dy = y - cy``,
* ``r = floor(sqrt(dx^2 + dy^2))``,
* the bin ``b = (r - R_MIN) >> BIN_SHIFT``, which exists when ``r >= R_MIN`` and
  ``b <= 63``; other hits leave the lane's histogram unchanged,
* whether the hit is in time: ``(time - event time) mod 256 <= TIME_WINDOW``.

Each bin holds a count and an in-time count, both starting at 0 in every pass. A hit
adds 1 to the count of its bin, and 1 to the in-time count if it is in time. Every hit
counts, also when consecutive hits fall in one bin.

Each lane keeps a running peak (count, in-time count, bin), cleared to zeros at the
start of a pass. After each increment the peak takes the bin's new values when the new
count is greater than the peak's count. Among bins that end with equal counts, the one
that reached that count first is the peak.

Passes and decision
~~~~~~~~~~~~~~~~~~~

Pass 0 issues every stored hit in order. At the end of a pass the decision unit takes
the strongest peak among the seeded lanes, by count, with ties to the lower lane. Let n
be the number of hits that the pass issues and does not remove, whether or not they
fall in a bin. The peak is accepted as a ring when its in-time count is at least 1 and
its count is at least ``TABLE[n]``.

An accepted ring is recorded with its lane's sums, the peak's bin and its in-time count.
The lane's seed is then cleared, and in the next pass the lane is the removal filter.
It computes each issued hit's bin from its own centre, and a hit whose bin equals the
ring's bin is removed: it counts in no lane in this pass, and later passes do not issue
it. The next pass issues every hit not removed before it, and n for that pass excludes
the hits removed during it.

The event ends

* when a peak is rejected (end reason 1),
* after the fourth ring (end reason 2), also when no seeded lane is left, or
* when no lane has a seed after a decision, or none was seeded (end reason 0).

Result stream
-------------

The result is a 126-bit record R, sent as two beats.

.. list-table::
   :header-rows: 1

   * - bits of R
     - field
   * - 125:110
     - event number from the header
   * - 109:107
     - ring count, 0 to 4
   * - 106
     - hit overflow: more than 64 hits
   * - 105
     - cluster overflow: more than 16 clusters
   * - 104
     - framing: a word was discarded or an event abandoned since the previous trailer
   * - 103
     - late: the previous result was not taken in its due cycles
   * - 102
     - 0
   * - 101:100
     - end reason
   * - 99:75
     - ring 0
   * - 74:50
     - ring 1
   * - 49:25
     - ring 2
   * - 24:0
     - ring 3

A ring field holds sx [24:19], sy [18:13], bin [12:7] and in-time count [6:0], in the
order in which the rings were accepted. Fields of rings not found are zero.

Beat 0 is ``{1'b1, R[125:63]}`` and beat 1 is ``{1'b0, R[62:0]}``, so bit 63 marks the
first beat.

``res_valid`` rises with beat 0 in cycle T + 352, where T is the cycle in which the
event's trailer was accepted, and beat 1 follows in the cycle after beat 0 is taken.
With ``res_ready`` high in both cycles the result leaves in cycles T + 352 and T + 353.
A beat that is not taken is held. When either beat is not taken in its due cycle, the
result is late: the sticky late flag in ``STATUS`` is set, ``LATE_COUNT`` counts one,
and the next result carries the late bit. The admission window stays closed until
beat 1 has been taken, so no result is ever lost to backpressure.

Registers
---------

The registers are clocked by ``clk``. An APB access crosses to the core side through a
toggle request and acknowledge with held address and data, and takes a few APB cycles
even when nothing waits.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - value after APB reset
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x5253, [15:8] ``LANES``, [7:0] revision 0x01
     - 0x5253_0601 with 6 lanes
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] in-time weight, in the ECO revision: when set, an in-time hit adds 2 to the
       count of its bin and still 1 to its in-time count. The base revision reserves the
       bit, which reads 0 and ignores writes.
     - 0
   * - 0x008
     - ``STATUS``
     - RW1C
     - [0] late, [1] framing, [2] hit overflow, [3] cluster overflow (sticky, each set
       in the cycle of its cause: the beat not taken in its due cycle, the discarded
       word or abandoning header, each hit after the 64th, each cluster after the
       16th);
       [8] ready (RO): no sweep runs. It reads 0 during the sweep after a core reset
       and during the seed-map sweep after an abandoning header
     - core reset: 0
   * - 0x00C
     - ``LATE_COUNT``
     - RO, cleared by any write
     - [15:0] late results, saturating
     - core reset: 0
   * - 0x010
     - ``EVENTS``
     - RO
     - [15:0] results sent (beat 1 taken), wrapping
     - core reset: 0
   * - 0x014
     - ``TAG``
     - RW
     - [15:0] trailers that closed an event, counted from 0 at a core reset or from the
       value last written
     - core reset: 0
   * - 0x020
     - ``SEED``
     - RW
     - [10:0] ``D2_MIN``, [26:16] ``D2_MAX``, [31:28] cluster threshold
     - ``D2_MIN`` 64, ``D2_MAX`` 784, threshold 2
   * - 0x024
     - ``LANE``
     - RW
     - [8:0] ``R_MIN``, [13:12] ``BIN_SHIFT``, [23:16] ``TIME_WINDOW``
     - ``R_MIN`` 24, ``BIN_SHIFT`` 1, ``TIME_WINDOW`` 16
   * - 0x400 + 4i
     - ``TABLE[i]``
     - RW
     - [7:0] minimum peak count with i hits counted, i = 0 to 64
     - 4

Unused bits read 0. An access to any other address ends with ``apb_pslverr``. A write
to a read-only register or field (``ID``, ``EVENTS``, ``STATUS`` bit 8) is ignored and
ends without ``apb_pslverr``.

Order of writes and events
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write is applied on the core side only while no event is in its passes, that is
outside the span from an event's seed load to its last decision. The seed load is in
cycle T + 20 and the last decision no later than T + 348, where T is the cycle of the
event's trailer. Under sustained traffic a write therefore waits up to about 345 core
cycles (110 APB cycles) with ``apb_pready`` low. Reads are answered without waiting.

Each event uses one set of values throughout.

* ``SEED`` and ``LANE`` are copied when the event's header is accepted. A header
  accepted in the cycle in which a write is applied copies the old values.
* ``TABLE`` and ``CONTROL`` are those in force at the event's seed load, and cannot
  change until its last decision. In the ECO revision this holds for the in-time weight
  ``CONTROL[0]``, which ``presetn`` clears to 0 together with the other configuration
  fields. The base revision reserves the bit.
* ``TAG`` adds one at every trailer that closes an event, also after a write made while
  that event was open. Neither the lanes nor the seed map use it, so a ``TAG`` write
  changes no result.

Under sustained traffic the next event's header is accepted before the current event's
passes end. A write of ``SEED`` or ``LANE`` made during the passes of event N is
therefore first used by event N + 2, while a ``TABLE`` or ``CONTROL`` write made then
is used from event N + 1.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Both must run while either reset is asserted.
``pclk`` may stop between APB accesses, and ``clk`` while no event is open, in its passes
or holding its result, and no access is in progress.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n``
     - every event in flight (no result for them), the hit and result ports, the late
       and framing flags owed to the next result, ``STATUS``, ``LATE_COUNT``,
       ``EVENTS``, ``TAG``; starts the sweep
     - the configuration registers and an APB access in flight
     - 200 ns
   * - ``presetn``
     - the APB side, a write not yet applied, the configuration registers (to the
       values above)
     - events in flight and their results
     - 200 ns

Both resets are asserted and released through two-stage synchronizers in every clock
domain that uses them, so every flip-flop leaves reset on a clock edge.

``hit_ready`` falls within three cycles after ``rst_n`` falls, and ``res_valid`` within
the same three cycles. A word accepted in those cycles belongs to the interrupted
traffic and is discarded with it, and sets no flag. A beat taken in them belongs to the
interrupted result, and the rest of that result is lost.

After ``rst_n`` rises the block writes every word of its memories with zero counts.
``hit_ready`` stays low until this sweep has ended, at most 1,050 cycles after
``rst_n`` rises, and ``STATUS.ready`` then reads 1. A header that abandons an event
starts the same sweep of the seed map, and ``hit_ready`` is low from the cycle after
that header until at most 1,050 cycles later. The abandoned event's counts therefore
never reach the next event, which has the same tag. Words offered after a core reset
are taken as any others: the rest of an interrupted event is discarded up to the next
header, and these discarded words set the next result's framing flag. The reset itself
sets no flag.

An APB access whose setup phase finds the core in reset ends with ``apb_pslverr`` and
has no effect. An access that has started on the core side always completes, also when
``rst_n`` is asserted meanwhile.

``presetn`` alone clears the configuration. The clear takes effect in the first cycle
outside an event's passes from the third cycle after ``presetn`` falls, so a running
event keeps its values, and a header accepted before then copies the old ``SEED`` and
``LANE``. Until the clear has taken effect every access waits in its access phase. An
access set up in the first four ``pclk`` cycles after ``presetn`` rises also waits in
its access phase, until the APB side has learned the core's reset state and any pending
clear, and is then answered by the rules above. It is refused if the core is still in
reset at the third ``pclk`` edge after ``presetn`` rises, and is otherwise carried out.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - consecutive hits in one bin or one coarse cell
     - each hit counts, as if one at a time
   * - a seed-map refresh and a hit in the same cell
     - the hit's count is kept
   * - a lane's increment and the removal of the same hit
     - the removal wins, and the hit counts nowhere
   * - equal peak counts in two lanes
     - the lower lane wins
   * - equal counts in two bins of one lane
     - the bin that reached the count first stays the peak
   * - a register write and an event in its passes
     - the write waits until the last decision
   * - a register write and a header in one cycle
     - the header copies the old values
   * - result backpressure and the next trailer
     - the trailer waits until beat 1 has been taken
   * - an APB access and a core reset
     - refused in its setup phase; completed once started
   * - an APB reset and a write not yet applied
     - the write is dropped, and the clear is applied in its place

Scan
----

With ``scan_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and
``presetn`` reach the flip-flops directly, and every memory is deselected. With
``scan_en`` high the chains shift, and the lanes' clock gates are open. Chains 0 to 7
are clocked by ``clk`` and chain 8 by ``pclk``; each runs from ``scan_in[i]`` to
``scan_out[i]``. In functional operation both ``scan_mode`` and ``scan_en`` are 0.
