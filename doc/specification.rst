Dharwad-DFR specification
=========================

Dharwad-DFR is the superframe tracker and pilot-removal deframer of the receive
channel of a 200G coherent DSP. It sits between carrier recovery and the FEC
decoder. It finds the superframe by its training sequence, sends pilots and
training to the estimators, removes them, packs the payload into 512-bit words
and hands one word per ``clk_fec`` cycle to the FEC decoder through an elastic
buffer. Mode A runs 34 GBd dual-polarization 16QAM on ``clk_a`` (1,062.5 MHz) and
mode B runs 28 GBd QPSK on ``clk_b`` (875 MHz). A faster speed grade runs mode
A at 37.4 GBd, with ``clk_a`` at 1,168.75 MHz in both modes. Both modes of both
grades, and scan shift, use one netlist and one layout in ASAP7.

The ports and registers are given in the interface description. This document
gives the function that the reference model and the RTL both follow, then the
clocking, the floorplan and the budgets.

Framing
-------

The symbol stream is the concatenation of the valid input words, lane 0 first.
A superframe has N symbols. Its position s counts from 0 at the first training
symbol to N - 1. Symbols 0 to T - 1 are training. A symbol with s >= T is a pilot
when (s - T + 1) is a multiple of P, and every other symbol is payload. N, T and
P are programmed for each mode (N up to 8,192, T from 8 to 32, P from 16 to 128).

The reset framing removes exactly 1 symbol in 50:

.. list-table::
   :header-rows: 1

   * - mode
     - N
     - T
     - P
     - pilots
     - removed
   * - A
     - 8,000
     - 32
     - 62
     - 128
     - 160 (1 in 50)
   * - B
     - 4,000
     - 16
     - 62
     - 64
     - 80 (1 in 50)

Because N need not be a multiple of 32, training can start on any lane.

Hunt and lock
-------------

The lock machine has three states: hunt, verify and lock.

A candidate is a symbol x together with the seven symbols after it. Its score is
the number of sign bits of those eight symbols (32 bits) that equal the mode's
``PATTERN``. The candidate hits when the score is at least ``HIT``.

Hunt
~~~~

A hunt counter counts symbols modulo N. It starts at 0 with the first symbol of
the first word processed in hunt. Let c be the counter's value at the first
symbol of a candidate, and k the number of times the counter has wrapped since
the hunt began. With H hunt offsets (``HUNT_OFFSETS``, 8, 16 or 32), the
candidate is checked in hunt when floor((c mod 32) / H) equals k mod (32/H). At
H = 32 every candidate is checked.

In a word without a wrap, the checked candidates are the H that start on lanes
(w + gH + j) mod 32 for j from 0 to H - 1, where w is the lane on which the
counter was last 0 and g is k mod (32/H). In the word that holds a wrap, the
candidates before the wrap keep the old w and g, and those from the wrap on
take the new ones, so up to 2H candidates of that word are checked.

A training sequence has the same counter value in every superframe, so it is
checked in one superframe out of every 32/H and found within 32/H superframes of
the first wrap, whatever N modulo 32 is. A rule that changed w and g for a whole
word would not give this bound. At N = 8008 and H = 8, a training that starts
24 symbols before the wrap would then never be found.

Words are processed in order. When one or more candidates that start in word k
hit, the one on the lowest lane is taken, even where its eight symbols reach into
word k + 1. Its first symbol gets position s = 0 and the machine enters verify.
Candidates that start in word k + 1 or later are then not hunt candidates.

Verify and lock
~~~~~~~~~~~~~~~

From the hit at symbol x, the position counts on and wraps at N, so superframe
boundaries are predicted at x + N, x + 2N and so on. In verify, the candidate at
x + N must hit, and then the one at x + 2N. A miss at either returns the machine
to hunt. The second hit enters lock.

In lock, the candidate at every predicted boundary is checked. A hit clears the
miss count. A miss increments it and ``MISS_COUNT``, and the position continues
as predicted (the flywheel). When the miss count exceeds ``MISSES``, the
machine returns to hunt. ``MISS_COUNT`` counts that last miss too.

Hunt restarts with the word after the one that holds the failed boundary. A
rate switch, or a change of ``LENGTH``, ``SPACING`` or ``PATTERN`` of the mode in
use, takes effect with the word that is in the input register in the cycle in
which the clk_rx domain sees the change. Older words finish in the old setting.
The machine returns to hunt, and hunt restarts with the first word of the new
setting.

A change of ``HIT`` or ``MISSES`` alone keeps the state, the position, the miss
count and the buffer. The correlator takes the new ``HIT`` one clk_rx cycle after
the load edge, and the lock machine takes the new ``MISSES`` one cycle later,
when the first frame scored with the new ``HIT`` reaches it. Every check therefore
uses the values of one write, and the first check after the write has reached the
domain uses the new ones. A miss is tolerated while the count of misses since the
last hit is below ``MISSES``, so a lowered ``MISSES`` ends the lock at the next
miss. The interface gives the cases where such a write meets a check, a framing
change, a rate switch or a reset.

Output window
~~~~~~~~~~~~~

Output after each entry into lock starts at the next superframe boundary (at
x + 3N for the first lock). That superframe's training sequence is the first one
extracted, its first pilot is the first pilot extracted, and its first payload
symbol starts the first payload word. A superframe is output whole, from its
boundary, while the machine stays in lock. Writing resumes only once the flush
of the previous window has completed, so with very short superframes (N below
about 128) the first words of a new window can be missing from the output. When
the check at a boundary returns the machine to hunt, nothing from that boundary
on is output. The flush that follows discards the words of the superframe before
that boundary that are still in the buffer, about ``START`` of them. The
reference model follows the same rules, so the output after a lock can be
compared word for word.

Extraction
----------

Pilots
~~~~~~

Each input word in the output window with one or two pilots gives one pilot
entry: the pilot symbols in stream order, the pair flag, and the position of the
first. A pilot is extracted only when its own superframe is output. The pilot
FIFO holds 16 entries. An entry that finds it full is dropped and counted.

Training
~~~~~~~~

A training sequence is extracted when its boundary starts a superframe of the
output window and its last symbol is in a word of the same setting, so a
sequence that a rate switch or framing change cuts off is not extracted. Until
the rebase that follows a hunt hit has taken effect, the position is the hunt
counter or that of the old framing, and no sequence is started from it.

A sequence is written to the training FIFO as ceil(T/8) beats of eight
symbols, the last beat padded with zero symbols. The FIFO holds 8 beats (64
symbols). A sequence is admitted or dropped whole in one cycle, its admission
cycle, at the word that holds its first symbol. It is admitted if ceil(T/8)
beats are free then. Otherwise it is dropped, and counted in ``TRAIN_DROPS`` if
it is extracted. A beat is held from the admission of its sequence until the
estimator takes it, so the beat on offer, the beats waiting behind it and the
beats of sequences still being written or awaiting their lock decision all
count as held. The interface gives the admission cycle and the transfers at the
port that come before it. An admitted sequence is written in at most two
cycles, and its beats are offered only after its last symbol is written.

The lock decision on a boundary comes after its training has been classified,
so the sequence at every predicted boundary in verify and lock is written
before it is known to be extracted. A sequence that turns out not to be
extracted is released in the cycle in which its decision arrives. It is never
offered or counted, and its beats are free from that cycle on, also for a
sequence whose admission cycle it is. The decision comes three cycles after the
admission cycle, or, for a first symbol on lanes 25 to 31, with the decision of
the next valid word. With N of at least 128, boundaries lie at least four words
apart, so every release comes no later than the admission cycle of the next
sequence. Only extracted sequences then hold beats in an admission cycle.

Superframes shorter than 128 symbols are outside the range of ``LENGTH``, but
the block still runs with them (the top-level ``framing_ends`` run uses N = 64).
A sequence can then be released while the next one is already being written
behind it. Its beats stay in the FIFO as dead beats, which are never offered
but stay held until the read side skips them, one in each cycle in which no
beat is offered. The estimator still receives only extracted sequences, whole
and in order, but it can receive fewer of them than the rule above gives, and
``est_train_valid`` can stay low for a cycle for each dead beat. With boundaries
on lanes 25 to 31, a sequence can also be lost without being counted in
``TRAIN_DROPS``, even while ``est_train_ready`` stays high.

Compaction
----------

The payload symbols of the output window, in stream order, are packed 32 to a
512-bit word, the first in lane 0. While input words arrive back to back, a
payload symbol is written into the SRAM at most 11 clk_rx edges after the edge
that captures it in the input register, the SRAM write included. A cycle
without a valid input word adds to the wait in the packing register, so with
gaps in the input the bound is the 8-edge word path plus three valid input
words (Latency bound).

When output stops, at a lost lock or a rate switch, the partly filled word is
discarded. The next output window starts a new word.

Elastic buffer
--------------

Eight SRAMs of 64 words of 64 bits hold 64 words of 512 bits. Macro k holds lanes
4k to 4k + 3. The write pointer (clk_rx) and the read pointer (clk_fec) have 7
bits, 6 address bits and a wrap bit, and each crosses to the other domain
Gray-coded through a two-stage synchronizer. The fill seen by a side is its own
pointer less the other's synchronized pointer. The read side counts a word in
its fill within four clk_fec cycles of its SRAM write.

Writing
  Every packed word is written at the write pointer, which then advances. A word
  that finds the buffer full (fill of 64) is dropped, counted in ``OVERFLOWS``,
  and starts a flush.

Reading
  The read side waits until its fill reaches ``START``. It then reads one word
  every clk_fec cycle, and ``fec_valid`` is high for each word read. A read that
  finds the fill at 0 is not made, is counted in ``UNDERFLOWS``, and the read
  side waits for ``START`` again.

Flush
  A lost lock, a rate switch, a framing change and an overflow start a flush,
  which is a toggle handshake. The request and acknowledge toggles cross
  through two-stage synchronizers. The write side stops writing at once and
  flips its request toggle one cycle later, when its pointer is stable. The read
  side, on seeing the request, stops reading and waits two cycles. It then
  copies the synchronized write pointer into its read pointer, waits two more
  cycles so that the new read pointer has settled in the synchronizer, and flips
  its acknowledge toggle. Until the write side sees the acknowledge, it ignores
  the synchronized read pointer. It then writes again from the next full word
  that compaction delivers. Words that were in the buffer are discarded. A read
  side that empties the buffer before it sees the request counts one underflow.

The two waits keep the handshake safe against a synchronizer that resolves the
toggle one cycle before a pointer bit, and against the read pointer's jump, which
is not a Gray step.

Either ``rst_rx_n`` or ``rst_fec_n`` resets the buffer control on both sides.
Each side leaves reset only after its own reset synchronizer has released it
and it has seen the other side's release through a two-stage synchronizer (on
``clk_rx`` for the write side, on ``clk_fec`` for the read side). Each of these
synchronizers is held clear while its own side's reset is asserted. Neither
side therefore acts on a pointer or toggle that the other published before the
reset, even when one clock stood still, and both pointers restart at 0. A side
whose clock stands still holds the other in reset until its clock runs again,
so a buffer reset completes only after at least two edges of each clock.

Because the reset framing removes exactly 1 symbol in 50 and ``clk_fec`` runs at
49/50 of ``clk_rx``, the fill stays within a few words of ``START`` once reading
has started, and with ``START`` of 2 or more no gap appears in ``fec_valid``
while lock holds.

Latency bound
~~~~~~~~~~~~~

The word path from the input register to the SRAM write takes 8 clk_rx edges:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 1
     - input register
   * - 2
     - position and lane classification
   * - 3
     - prefix count of the payload mask
   * - 4, 5
     - compaction network, two or three shift levels per cycle
   * - 6
     - fill rotation and packing register
   * - 7
     - buffer write register in the SRAM channel
   * - 8
     - SRAM write

A symbol can also wait in the packing register until 32 symbols are there. The
longest wait follows from the fewest payload symbols that consecutive words can
carry. When a symbol stays behind, at most 31 symbols are in the register, so at
most 31 more are needed. Two words hold 64 symbols, of which a training sequence
can take 32 and two pilots two more, which leaves 30. Three words hold 96
symbols. With N of at least 128, at most 32 of them are training, and with P of
at least 16, at most five are pilots, which leaves 59. The wait is therefore at
most three words. While input words arrive back to back, which is the normal
case, every payload symbol reaches the SRAM within 11 edges. A cycle without a
valid input word holds the packing register, so the wait then counts words,
not cycles. An
assertion in the compaction unit checks the wait of the oldest symbol of every
packed word.

Size
~~~~

The plan estimated 50,000 cells at 32 hunt correlators. Synthesis gives 31,643,
because the compaction network (11,953 cells against 20,000 planned) and the
correlators (3,577 against 6,000) map into fewer cells than estimated, while the
FIFOs take more (6,595 against 6,000 with extraction). Fewer hunt offsets save
no cells. The word that holds a wrap can have up to 2H checked candidates, so
the correlators score every lane at every H, and below 32 the lock machine adds
the group logic. The correlators and the lock machine take 4,435 cells at 8
offsets and 4,464 at 16, against 4,039 at 32, and the block 32,193 and 32,123
against 31,643. No setting comes near 50,000. ``HUNT_OFFSETS`` therefore stays
at 32, which gives the shortest hunt and the smallest block, and the planned
size is corrected to 32,000 cells at synthesis and about 40,000 once scan, the
clock trees and the timing repair are in (40,078 in run R-1). Nothing was added
or removed to reach a size.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func_a
     - func_b
     - shift
   * - ``clk_a``
     - port, PLL A
     - 941.18 ps
     - 941.18 ps
     - stopped
   * - ``clk_b``
     - port, PLL B
     - 1,142.86 ps
     - 1,142.86 ps
     - stopped
   * - ``clk_rx``
     - output of the glitch-free switch
     - as ``clk_a``
     - as ``clk_b``
     - stopped
   * - ``clk_fec``
     - port, FEC clock neighbour
     - 941.18 ps (nominal 960.38)
     - 1,142.86 ps (nominal 1,166.18)
     - stopped
   * - ``pclk``
     - port
     - 10 ns
     - 10 ns
     - stopped
   * - ``scan_clk``
     - port
     - unused
     - unused
     - 10 ns, every register

``clk_a``, ``clk_b``, ``clk_rx``, ``clk_fec`` and ``pclk`` are asynchronous to
each other. ``clk_fec`` is nominally 49/50 of ``clk_rx``, but its fractional
divider removes one ``clk_rx`` pulse in 50, so 48 of every 49 of its periods are
one ``clk_rx`` period long. It is therefore timed at the ``clk_rx`` period. Its
setup uncertainty (3%) and the east output delay (50%) are taken from the
nominal period, which is the harder choice for both.

The clock switch is built from two enable synchronizers, one in each source
domain, each qualified by the other side being off, and three integrated clock
gates whose outputs are joined by one OR3 cell. The third gate passes
``scan_clk`` when ``test_mode`` is 1, while the other two stay closed. No test
multiplexer stands in the functional ``clk_rx`` path. A gate opens or closes only
while its clock is low, so ``clk_rx`` never has a high or low phase shorter than
half a ``clk_a`` period (470.6 ps at the standard grade, 427.8 ps at the faster
one). The enable paths into the gates are timed as clock-gating checks by the
gates' own setup and hold arcs.

The switch's own synchronizers, the ``clk_fec`` tree and the ``pclk`` tree get
``scan_clk`` through a test multiplexer at their roots. In shift mode all
registers form one domain, so the ``scan_clk`` branches into these smaller trees
are delayed to match the ``clk_rx`` tree, without adding delay to their
functional paths.

Rate switch sequence
~~~~~~~~~~~~~~~~~~~~

#. ``rate_sel`` changes. The upstream block changes its clock on the same signal
   and sends invalid words for a while.
#. The synchronizer in the running source domain closes its gate within three
   cycles of that clock, at a low phase. ``clk_rx`` stays low.
#. The other domain sees the first gate closed within three of its own cycles
   and opens its gate, again at a low phase. ``clk_rx`` restarts at the new rate.
#. The clk_rx domain sees the new ``rate_sel`` through its own synchronizer. It
   returns the lock machine to hunt, selects the other mode's registers, ends
   the output window and flushes the buffer.
#. The FEC neighbour moves ``clk_fec`` to 49/50 of the new rate. The read side
   restarts once the buffer holds ``START`` words of the new lock.

At 32 hunt offsets, output resumes within about four superframes of the new
mode (a partial one, one to find the training, two to verify, and the wait for
the next boundary) plus the start threshold, inside the required eight.

Floorplan
---------

The outline is a rectangle about 1.3 times as wide as it is tall. It is sized
from the synthesized cell area A and the eight SRAMs (8 x 8.36 x 28.0 um =
1,873 um2) so that cells and macros fill 48% of the core:

   core area = (A + 1,873 um2) / 0.48

Data flows west to east.

The first synthesis (run R-1 in the run table) gave 31,643 cells and
4,861 um2 of cell area with 32 hunt correlators. That sets the core at about
(4,861 + 1,873) / 0.48 = 14,030 um2, or 135.0 x 103.7 um at 1.3:1. The core is
lower than the 116 um that a column of four SRAMs needs, so the SRAMs stand in
three columns of 3, 3 and 2 with two channels. The western column is mirrored
so that its pins face east into the first channel. The middle column faces west
into the same channel, and the eastern column of two faces west into the second
channel, which holds the output registers of its lanes.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west strip
     - input registers at the ``rx_`` pins, position tracker, correlator, lock
       machine
   * - north-west
     - extraction and the two FIFOs, under the ``est_`` pins
   * - middle
     - prefix count and compaction, placed as a left-to-right pipeline
   * - east
     - two columns of four SRAMs facing a common channel of about 20 um. The
       west column is mirrored so that its pins face east. The channel holds the
       write and read registers, the pointers and the output registers.
   * - south
     - clock switch and test multiplexers next to the clock pins, reset
       synchronizers, APB registers near the ``apb_`` pins
   * - south-west corner
     - 18 x 18 um PLL B keep-out: a placement blockage and a routing blockage
       on M1 to M7

The clock pins sit on the south edge just east of the keep-out (``clk_b``
nearest, then ``clk_a``, then ``scan_clk``). ``clk_fec`` enters on the south edge
below the SRAM block. The ``fec_`` pins lie on M6 along the east edge and pass
over the east column, whose obstruction covers M1 to M4. A column of four SRAMs
needs about 116 um of core height. If the core is lower, the SRAMs go into three
columns of 3, 3 and 2, which need two channels and about 65 um of width instead
of 37 um.

Signals route on M2 to M7. Power uses M1 and M2 rails joined by via stacks to
M8 and M9 straps, and the supply pins of the block are the M9 straps. The SRAM
supply pins are on M4 and reach M8 through a macro grid.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - value
     - derivation
   * - west input delay
     - 45% of the clk_rx period (423.5 ps in A)
     - leaves 941.2 - 423.5 - 28.3 (uncertainty) - about 20 (setup) = 470 ps
       from pin to register
   * - east output delay
     - 50% of the nominal clk_fec period (480.2 ps in A)
     - leaves 941.2 - 480.2 - 28.9 = 432 ps from register to pin
   * - north input and output delay
     - 40% of the clk_rx period (376.5 ps in A)
     - 
   * - APB input and output delay
     - 4 ns of 10 ns
     - 
   * - read path
     - 941.2 - 28.9 - 239.8 (218 ps SRAM access + 10%) - about 25 (setup)
     - about 650 ps for the wire from the macro pin to the output register, so
       the output registers sit in the SRAM channel
   * - clock insertion, port to register
     - at most 350 ps
     - gate and OR3 about 58 ps at SS, tree at most 260 ps with SLVT buffers on
       M5 and above, about 30 ps margin
   * - skew within each domain
     - at most 80 ps in every mode
     - in shift over every register
   * - SLVT cells
     - at most 35% of cells
     - LVT base, SLVT only on paths that need it
   * - static IR drop
     - 2% of the supply on each rail
     - each SRAM is analysed at its Liberty clock power (about 5.7 mW in mode
       A) plus 3 mW, about 8.8 mW or 12.6 mA, so the macro grid is sized for
       that
   * - latency, input to SRAM write
     - at most 11 clk_rx edges with input words back to back
     - 8-edge word path plus at most three words of packing wait
