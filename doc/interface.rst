Dharwad-DFR interface
=====================

Dharwad-DFR takes 32 dual-polarization symbols per ``clk_rx`` cycle from carrier
recovery, finds the superframe, sends pilots and training to the estimators and
hands one packed payload word per ``clk_fec`` cycle to the FEC decoder. This page
gives what you see at the ports and in the registers. The function behind them is
in the specification (sections Framing, Hunt and lock, Extraction, Compaction and
Elastic buffer).

Ports
-----

Every data input is captured by a register at the block edge, and every data
output comes from one. The valid and ready outputs (``est_pilot_valid``,
``est_train_valid``, ``fec_valid``, ``apb_pready``) are gated after their
register by the reset of their domain, so they fall as soon as that reset is
asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``rx_data``
     - in
     - 512
     - clk_rx
     - 32 symbols, lane i in bits 16i+15 to 16i, lane 0 earliest
   * - ``rx_valid``
     - in
     - 1
     - clk_rx
     - ``rx_data`` holds a word; words with ``rx_valid`` low carry no symbols
   * - ``fec_data``
     - out
     - 512
     - clk_fec
     - 32 payload symbols, lane i in bits 16i+15 to 16i, packed in stream
       order, lane 0 earliest
   * - ``fec_valid``
     - out
     - 1
     - clk_fec
     - ``fec_data`` holds a payload word
   * - ``est_pilot_valid``
     - out
     - 1
     - clk_rx
     - a pilot entry is offered
   * - ``est_pilot_ready``
     - in
     - 1
     - clk_rx
     - the estimator takes the entry
   * - ``est_pilot_data``
     - out
     - 32
     - clk_rx
     - first pilot in bits 15 to 0, second pilot in bits 31 to 16 (zero when
       ``est_pilot_pair`` is low)
   * - ``est_pilot_pair``
     - out
     - 1
     - clk_rx
     - the entry holds two pilots
   * - ``est_pilot_index``
     - out
     - 13
     - clk_rx
     - superframe position of the first pilot
   * - ``est_train_valid``
     - out
     - 1
     - clk_rx
     - a training beat is offered
   * - ``est_train_ready``
     - in
     - 1
     - clk_rx
     - the estimator takes the beat
   * - ``est_train_first``
     - out
     - 1
     - clk_rx
     - the beat is the first of a training sequence
   * - ``est_train_data``
     - out
     - 128
     - clk_rx
     - eight training symbols, symbol k in bits 16k+15 to 16k
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - pclk
     - write data, byte strobes, protection (ignored)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - pclk
     - read data, completion, error
   * - ``clk_a``, ``clk_b``
     - in
     - 1
     - 
     - PLL A (1,062.5 MHz, or 1,168.75 MHz in the faster grade) and PLL B
       (875 MHz)
   * - ``clk_fec``
     - in
     - 1
     - 
     - FEC clock, 49/50 of the selected rate
   * - ``pclk``
     - in
     - 1
     - 
     - register clock, 100 MHz
   * - ``scan_clk``
     - in
     - 1
     - 
     - shift clock, 100 MHz
   * - ``rst_rx_n``, ``rst_fec_n``, ``presetn``
     - in
     - 1
     - async
     - resets of the clk_rx, clk_fec and pclk domains, active low
   * - ``rate_sel``
     - in
     - 1
     - async
     - 0 selects mode A (``clk_a``), 1 selects mode B (``clk_b``)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - 1 in scan shift and capture, 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan_clk
     - scan chains; ``scan_out`` is 0 in the RTL

Symbols
~~~~~~~

A symbol is 16 bits, ``{XI, XQ, YI, YQ}`` with 4 bits each in two's complement,
so XI is bits 15 to 12 and YQ is bits 3 to 0. The sign bits used by the
correlator are bits 15, 11, 7 and 3. Only words with ``rx_valid`` high carry
symbols, and the symbol stream is the concatenation of those words.

Estimator interfaces
~~~~~~~~~~~~~~~~~~~~

Both estimator interfaces use valid/ready on ``clk_rx``. A transfer takes place
at a rising edge at which valid and ready are both high. Valid, once high, stays
high with unchanged data until the transfer, unless the clk_rx domain is reset.
Ready may change at any time and may be high without valid.

A pilot entry holds the pilots of one input word, one or two because the pilot
spacing P is at least 16. ``est_pilot_index`` is the superframe position of the
first pilot. The second pilot normally lies at position index + P. When index + P
is N or more, the second pilot belongs to the next superframe, at position
T + P - 1 of it. This happens only when T + P is below 32. With the FIFO empty,
the pilot entry of the word on ``rx_data`` at edge e is offered from edge e + 5.

A training sequence of T symbols is sent as ceil(T/8) beats of eight symbols.
The first beat has ``est_train_first`` high. Symbols beyond T in the last beat
are zero.

The specification (Training) gives which sequences are extracted and which
beats are held when a sequence is admitted. Let the word that holds the first
symbol of a sequence be on ``rx_data`` at rising edge e. The admission cycle
then ends at edge e + 2, and a beat that the estimator takes at edge e + 1 or
earlier is free in it. With input back to back and no older beat waiting, the
first beat of an extracted sequence is offered from edge e + 7, or from edge
e + 8 when its first symbol is on lanes 25 to 31. A sequence that is not
extracted is released in the cycle that ends at edge e + 5. When its first
symbol is on lanes 25 to 31, that cycle ends at edge f + 5 at the latest, where
f is the edge at which the next valid word is on ``rx_data``.

APB interface
~~~~~~~~~~~~~

Every access takes one wait state: ``apb_pready`` is low in the first cycle of
the access phase and high in the second. This holds for an access whose setup
phase follows the last access's ready cycle directly, with ``apb_psel`` held
high, as well as for one after an idle cycle, so a master may issue accesses
back to back. An access that starts before the domain leaves reset is held
longer, as Resets gives. Releases up to 1.3.1 need an idle cycle between
accesses (see Releases). A write takes effect at the rising edge that ends the access.
``apb_pslverr`` is high with ``apb_pready`` for an access to an unmapped address
and for a write to a read-only register, and low at every other time. Such a
write changes nothing, and an unmapped read returns 0. Byte strobes select the
bytes written in read-write registers. Bits outside the fields read 0 and
ignore writes.

Registers
---------

Registers are 32 bits wide at word addresses. Framing, pattern and lock
registers exist once for each mode (prefix A at 0x010, B at 0x020). The clk_rx
domain uses the registers of the mode that ``rate_sel`` selects.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 16 44

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4446_5205
     - block identity and version (version 5: release 1.5)
   * - 0x004
     - ``BUFFER``
     - RW
     - 0x0000_0010
     - [5:0] ``START``: fill in words at which reading starts, 1 to 48
   * - 0x010
     - ``A_LENGTH``
     - RW
     - 0x0000_1F40
     - [13:0] ``N``: superframe length in symbols, 128 to 8192 (8000)
   * - 0x014
     - ``A_SPACING``
     - RW
     - 0x0000_3E20
     - [5:0] ``T``: training length, 8 to 32 (32); [15:8] ``P``: pilot spacing,
       16 to 128 (62)
   * - 0x018
     - ``A_PATTERN``
     - RW
     - 0x6B2D_94E7
     - [31:0] sign bits of training symbols 0 to 7, symbol k in bits 4k+3 to 4k as
       {XI, XQ, YI, YQ}
   * - 0x01C
     - ``A_LOCK``
     - RW
     - 0x0000_031E
     - [5:0] ``HIT``: equal sign bits for a hit, 0 to 32 (30); [11:8] ``MISSES``:
       misses tolerated in lock, 0 to 15 (3)
   * - 0x020
     - ``B_LENGTH``
     - RW
     - 0x0000_0FA0
     - as ``A_LENGTH`` (4000)
   * - 0x024
     - ``B_SPACING``
     - RW
     - 0x0000_3E10
     - as ``A_SPACING`` (T = 16, P = 62)
   * - 0x028
     - ``B_PATTERN``
     - RW
     - 0x1F83_C5A6
     - as ``A_PATTERN``
   * - 0x02C
     - ``B_LOCK``
     - RW
     - 0x0000_031E
     - as ``A_LOCK``
   * - 0x040
     - ``STATUS``
     - RO
     - 0
     - [1:0] ``STATE``: 0 hunt, 1 verify, 2 lock; [4] ``MODE``: mode in use, 1 for
       B; [8] ``READING``: the buffer's read side is sending words
   * - 0x044
     - ``LOCK_COUNT``
     - RO
     - 0
     - [15:0] entries into lock
   * - 0x048
     - ``LOSS_COUNT``
     - RO
     - 0
     - [15:0] exits from lock, for any reason
   * - 0x04C
     - ``MISS_COUNT``
     - RO
     - 0
     - [15:0] training checks missed in lock
   * - 0x050
     - ``PILOT_DROPS``
     - RO
     - 0
     - [15:0] pilot entries dropped at a full FIFO
   * - 0x054
     - ``TRAIN_DROPS``
     - RO
     - 0
     - [15:0] training sequences dropped for lack of space
   * - 0x058
     - ``OVERFLOWS``
     - RO
     - 0
     - [15:0] words that found the elastic buffer full
   * - 0x05C
     - ``UNDERFLOWS``
     - RO
     - 0
     - [15:0] reads that found the elastic buffer empty

Values outside a field's stated range give undefined framing but never stop the
block; a new write recovers it. The counters count in the domain where their
event happens (``OVERFLOWS`` and the lock, miss and drop counters in clk_rx,
``UNDERFLOWS`` in clk_fec), wrap at 2^16, and are Gray-coded across to pclk. A
read returns every event that happened four pclk cycles or more before the
rising edge that ends the access. No write clears them. Take the difference of
two reads instead. ``STATUS`` crosses through synchronizers with the same lag.
``STATE`` shows hunt or verify within that lag after a lock ends, however fast
the lock machine changes state, and every value it shows is a state that the
machine held. ``STATE`` reads hunt while the clk_rx domain is in reset. The
copies in pclk are not reset by ``presetn``, so a read just after it returns
what the domains hold. ``MODE``, ``READING`` and the counters read undefined
values until ``clk_rx`` and ``clk_fec`` have run during their resets.

A write to a read-write register reaches the clk_rx and clk_fec domains through a
toggle handshake. The toggle moves one pclk cycle after the write ends. The
clk_rx domain takes both modes' registers at the third or fourth rising edge of
``clk_rx`` after that, called the load edge below, and compares those of the
mode in use with what it held before. The clk_fec domain takes ``START`` at the
third or fourth rising edge of ``clk_fec`` after the toggle. ``clk_fec`` may
stop. A domain takes a write only while its clock runs, and after two writes
while its clock stands still it can keep the values from before both, so repeat
the last write once the clock runs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - what changed at the load edge
     - effect on traffic
   * - a field of ``LENGTH``, ``SPACING`` or ``PATTERN`` of the mode in use, with
       or without ``LOCK``
     - The lock machine returns to hunt and the buffer is flushed, as at a rate
       switch. Every frame of the new setting is scored and checked with the
       ``HIT`` and ``MISSES`` held at the load edge.
   * - ``HIT`` or ``MISSES`` of the mode in use, and nothing else of that mode
     - The lock state, the position and flywheel, the miss count and the buffer
       are kept. ``fec_valid``, the output words, the estimator outputs and
       ``LOSS_COUNT`` are not disturbed by the write itself. The new values
       take effect together, as given below.
   * - nothing of the mode in use
     - none

A change of ``HIT`` or ``MISSES`` alone takes effect at the third rising clk_rx
edge after the load edge. A candidate or training check whose result the lock
machine takes at that edge or later uses both new values (its hits are
registered one edge earlier, against the new ``HIT``). A check taken at the first
or second edge after the load edge uses both old values. Both values in use are
always those held at one load edge, so a check never pairs the ``HIT`` of one
write with the ``MISSES`` of another, with the one exception of a rate switch
given under "Where requests meet". Training checks in verify and lock lie at
least four words apart, so at most one check after the load edge uses the old
values, and every later check uses the new ones.

A miss in lock is tolerated while the consecutive misses since the last hit are
fewer than ``MISSES``, so the lock ends at the (``MISSES`` + 1)-th consecutive
miss. That count cannot be read, and it is not ``MISS_COUNT``, which counts every
miss in lock. When ``MISSES`` is lowered to the consecutive misses already
counted or below, the next check that misses ends the lock, and ``MISS_COUNT``
and ``LOSS_COUNT`` count it as any other loss. A check that hits clears the
count as usual.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - APB write and a hardware update of one register
     - Cannot happen. Hardware updates only the read-only status and counter
       registers, and a write to them is refused with ``apb_pslverr``.
   * - A counter's event in the cycle of a read
     - The read returns the value before or after the event. The order is free.
   * - Pilot or training FIFO push and pop in one cycle
     - Both take place.
   * - Push into a full pilot FIFO
     - The entry is dropped and ``PILOT_DROPS`` counts one, also when a pop takes
       place in the same cycle, because fullness is judged at the start of the
       cycle.
   * - Training sequence that finds fewer than ceil(T/8) free beats
     - The whole sequence is dropped and ``TRAIN_DROPS`` counts one. A beat that
       the estimator takes at the edge that ends the admission cycle (e + 2) is
       still held.
   * - Release of a training sequence in the admission cycle of the next
     - The released beats are free, and the next sequence can take them. For
       example, at N from 128 to 134 a verify sequence on lanes 25 to 31 can be
       released in the admission cycle of the first sequence of the output
       window.
   * - Lock loss during extraction
     - Lock is lost only at a superframe boundary. Nothing from that boundary on
       is extracted or written. The partly filled payload word is discarded.
       Entries and beats already in the FIFOs are kept and offered.
   * - Rate switch during extraction
     - Extraction stops at the first word of the new mode. A training sequence
       whose last symbol has not been written is released and never offered. The
       partly filled payload word is discarded. The buffer is flushed.
   * - Flush while a word is being written
     - The word in the cycle of the request is not written. Words already in the
       buffer and not yet read are discarded, and ``fec_valid`` falls.
   * - Rate switch during a flush
     - No second flush starts. The first completes, and writing resumes with the
       first full word after the next lock.
   * - Framing write during traffic
     - As a rate switch, if it changes ``LENGTH``, ``SPACING`` or ``PATTERN`` of
       the mode in use.
   * - ``LOCK`` write in hunt
     - The machine stays in hunt. Candidates whose result is taken from the third
       clk_rx edge after the load edge on are compared with the new ``HIT``.
   * - ``LOCK`` write in verify
     - The machine stays in verify with its predicted position. A verify check
       taken from the third edge after the load edge needs a hit at the new
       ``HIT``. ``MISSES`` does not apply in verify.
   * - ``LOCK`` write in lock
     - The lock, position, flywheel, miss count and buffer are kept, and the
       output continues without a gap. Checks from the third edge after the load
       edge use the new ``HIT`` and ``MISSES``.
   * - ``LOCK`` value reaching the clk_rx domain in the cycle of a training check
     - The check uses the old ``HIT`` and ``MISSES`` if its result is taken at the
       load edge or at the first or second clk_rx edge after it, and the new ones
       from the third. Both are those held at one load edge.
   * - ``LOCK`` write with one byte strobe (only ``HIT`` or only ``MISSES``)
     - The other field keeps its value, and the checks from the third edge after
       the load edge use the pair held at that load edge.
   * - ``MISSES`` lowered to or below the consecutive misses since the last hit
     - The next check that misses ends the lock. A hit first clears the count.
   * - ``LOCK`` and a framing register of the mode in use changed at the same
       load edge (for example the first load after ``presetn``)
     - As a framing write. The frames of the new setting use the new ``LOCK``
       values from its first check.
   * - ``LOCK`` and framing writes to the mode in use, one after the other
     - Each takes effect in the order in which the writes ended. A framing change
       restarts the lock machine, and a ``LOCK`` change that follows acts as a
       ``LOCK`` write in hunt or verify. Two writes always reach the domain at
       separate load edges.
   * - ``LOCK`` write during a rate switch
     - Let the mode change reach the clk_rx domain at edge M. The new mode
       always starts from hunt and uses its own registers. A write to the mode
       being entered is used by that mode from its first frame, or from the third
       clk_rx edge after the load edge if that is later. A write to the mode being
       left whose load edge is M - 2 or earlier acts as a ``LOCK`` write of the
       mode in use, and one whose load edge is M or later has no effect. At load
       edge M - 1 a check of the old mode taken at M + 1 uses both old values,
       and one taken at M + 2 or later, of which there is at most one, uses the
       new ``HIT`` with the old ``MISSES``. No frame is ever checked with the
       other mode's values.
   * - ``presetn`` during traffic after ``LOCK`` was tuned
     - The registers return to their reset values and reach the clk_rx domain as
       after a write. If only ``LOCK`` of the mode in use differs from its reset
       value, the lock is kept and the checks return to ``HIT`` 30 and ``MISSES``
       3. If a framing register differs, the lock machine returns to hunt.
       Release 1.0 returned to hunt in both cases.
   * - ``LOCK`` write in the first pclk cycle after ``presetn`` is released
     - The clk_rx domain first takes the reset values, as after a write, and
       returns to hunt if that changes a framing register of the mode in use.
       The write completes at the fifth rising pclk edge after ``presetn`` rises
       and reaches the domain at a later load edge as a ``LOCK`` write.
   * - ``LOCK`` write while ``rst_rx_n`` is asserted
     - The domain loads the registers in every cycle of its reset and leaves
       reset with the written values. The change flags are cleared by the reset,
       so no restart and no pending change is left behind.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released at the
second rising edge of its clock after the reset input rises. While a domain is in
reset its ports accept nothing and its valid and ready outputs are low.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - reset
     - what it resets
     - first cycle after it ends
   * - ``rst_rx_n``
     - the clk_rx domain: lock machine to hunt, position, FIFOs empty, packing
       register empty, counters of the domain to 0; the buffer control in both
       domains (pointers, their synchronizers, flush toggles and the read state)
     - the word present at the third rising clk_rx edge after ``rst_rx_n`` rises
       is the first one taken; ready inputs are ignored until then. The domain
       reloads the programmed registers, not their reset values. Each side of
       the buffer control leaves reset only after it has seen, through a
       two-stage synchronizer, the other side's reset end. The buffer
       therefore leaves reset only after at least two edges of each clock after
       ``rst_rx_n`` rises, and stays in reset while ``clk_fec`` stands still.
   * - ``rst_fec_n``
     - the clk_fec domain: read side, output register, ``UNDERFLOWS``; the buffer
       control in both domains. The clk_rx domain keeps its lock, and the words
       it packs while the buffer control is in reset are dropped.
     - the buffer control leaves reset as after ``rst_rx_n`` and stays in reset
       while ``clk_rx`` stands still, so through a rate switch the read side
       starts only after ``clk_rx`` runs again. Reading starts again once the
       fill reaches ``START``.
   * - ``presetn``
     - the pclk domain: every register returns to its reset value. The other
       domains take up the reset values as after a write that ends when the
       pclk domain leaves reset, and can take them from the first rising pclk
       edge after ``presetn`` is asserted. The counters count in their own
       domains and keep their values.
     - an access started before the domain leaves reset is held with
       ``apb_pready`` low and completes normally once it has left. It is first
       sampled at the third rising pclk edge after ``presetn`` rises, as an input
       word is after ``rst_rx_n``, and with its wait state completes at the
       fifth.

``presetn`` may be asserted at any time, but if it is asserted within the setup
window of a rising ``pclk`` edge after an odd number of configuration writes, its
assertion can reach the configuration toggle at that edge and a field at the
next. The clk_rx and clk_fec domains then run with a mix of the old and the
reset values until ``presetn`` is released, when they take the reset values
(design review, HO-02). Assert ``presetn`` from a register clocked by ``pclk``
to avoid this.

Because the buffer control is reset by either ``rst_rx_n`` or ``rst_fec_n``, and
neither side then acts on a pointer or toggle that the other published before
the reset, both pointers restart at 0 and no stale or repeated word leaves with
``fec_valid`` high, also when one clock stood still during the reset.

Rate switch
-----------

``rate_sel`` may change at any time, and must then be held for at least 20 ns
before it changes again. The clock switch stops ``clk_rx`` for a few cycles and
restarts it from the other PLL, and never produces a high or low phase shorter
than half a ``clk_a`` period. The upstream block switches on the same
``rate_sel``, so expect missing or invalid words around a switch. Send no valid
word from the change of ``rate_sel`` until 20 ns after it. The new mode starts
with the first valid word after that. The clk_rx domain synchronizes
``rate_sel`` itself. The change returns the lock machine to hunt, selects the
other mode's registers and flushes the buffer. With 32 hunt offsets and the
default framing, the output follows the new mode within eight superframes. A
build with 16 or 8 offsets can take one or three superframes longer to find the
training. At power-up, hold ``rst_rx_n`` asserted until both PLLs run, because
the switch needs a few cycles of each clock to settle. A later reset needs only
the PLL in use.

The 20 ns rule keeps a configuration write away from ``presetn``: with three
changes of ``rate_sel`` inside one load, a write can reach ``clk_rx`` just as
``presetn`` reloads the fields (design review, HO-03). For the same reason with
``BUFFER``, no ``clk_fec`` period may be longer than 7 ns while ``clk_fec``
moves to the new rate.

Releases
--------

Read ``ID`` to tell the releases apart.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - release
     - ``ID``
     - change at the ports
   * - 1.0
     - 0x4446_5201
     - First release. Any change of the mode in use, ``LOCK`` included, returns
       the lock machine to hunt and flushes the buffer.
   * - 1.1
     - 0x4446_5202
     - A change of ``HIT`` or ``MISSES`` alone keeps the lock, as given under
       Registers.
   * - 1.2
     - 0x4446_5203
     - Training sequences are admitted by the rule of the specification at every
       N of at least 128. Releases 1.0 and 1.1 could drop and count a sequence
       that the rule admits. With ``est_train_ready`` held low, this happened
       after a rate switch or framing change that cut off a sequence in progress
       or whose hunt counter wrapped in the words between the hunt hit and the
       rebase. At N from 128 to 134 with T = 32 it happened even with
       ``est_train_ready`` high, when a verify sequence on lanes 25 to 31 was
       released one cycle after the admission cycle of the first window
       sequence. Below N = 128, releases 1.1 and 1.2 can drop different
       sequences while the estimator is stalled.
   * - 1.3
     - 0x4446_5203
     - None. The same function, built to run mode A at the faster grade
       (``clk_a`` at 1,168.75 MHz) as well as at the standard one, so ``ID``
       stays that of release 1.2.
   * - 1.3.1
     - 0x4446_5203
     - None. The same netlist and layout as release 1.3, signed off at both
       grades.
   * - 1.4
     - 0x4446_5204
     - APB accesses may follow each other with no idle cycle (APB interface).
       ``apb_pslverr`` falls with ``apb_pready`` when ``presetn`` is asserted.
       Releases 1.0 to 1.3.1 need ``apb_psel`` low for at least one ``pclk``
       cycle between accesses. In them, an access whose setup phase follows the
       last access's ready cycle directly ends without its wait state and
       returns the last access's read data and ``apb_pslverr``, and if it is a
       write, it changes nothing and reports no error.
   * - 1.5
     - 0x4446_5205
     - After ``rst_fec_n`` or ``rst_rx_n`` no old word leaves with ``fec_valid``
       high, also when ``clk_rx`` or ``clk_fec`` stood still during the reset.
       In releases 1.0 to 1.4 a reset while ``clk_rx`` stood still, as in a
       rate switch, could send words again or send a word that belongs to no
       window. ``STATE`` shows every state that lasts four ``pclk`` cycles and
       reads hunt while the clk_rx domain is in reset. In releases 1.0 to 1.4
       it could show lock for as long as the lock machine alternated between
       hunt and verify faster than every two ``pclk`` cycles. A read just
       after ``presetn`` returns ``STATUS`` and the counters as the domains
       hold them, where releases 1.0 to 1.4 returned 0.
