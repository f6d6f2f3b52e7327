Interface
=========

You connect the chip to the tuner's sample bus, to the demodulator's response
port, to a register ring that is shared with other chips, and to the tester's
mode pins. Every signal pad is a 3.3 V I/O cell: inputs are sg13g2_IOPadIn and
outputs sg13g2_IOPadOut30mA. This description states what you see at the
ports and registers, and the outcome wherever two requests can meet on one
address or resource. The arithmetic behind the taps is in the specification.

Ports
-----

===================  ===  =======  =============================================================
Port                 Dir  Clock    Function
===================  ===  =======  =============================================================
``smp_clk``          in   clock    Forwarded sample clock, 30.24 MHz.
``smp_frame``        in   smp_clk  High on the beat of branch 0's first header sample.
``smp_i[11:0]``      in   smp_clk  In-phase sample of the beat's branch, two's complement. In
                                   shift mode ``smp_i[5:0]`` are scan inputs and ``smp_i[6]`` is
                                   the scan enable.
``smp_q[11:0]``      in   smp_clk  Quadrature sample of the beat's branch.
``core_clk``         in   clock    Core clock, 120.96 MHz.
``core_rst_n``       in   async    Core reset, active low. Also resets the sample domain.
``brd_clk``          in   clock    Board clock, 15.12 MHz.
``brd_rst_n``        in   async    Board-side reset, active low: ring and output port.
``out_i[11:0]``      out  brd_clk  In-phase tap. In shift mode ``out_i[5:0]`` are scan outputs.
``out_q[11:0]``      out  brd_clk  Quadrature tap.
``out_branch[1:0]``  out  brd_clk  Branch of the tap.
``out_start``        out  brd_clk  High with tap 0 of each branch's first response of a frame.
``out_valid``        out  brd_clk  A tap is on the port.
``out_ready``        in   brd_clk  The demodulator takes the tap.
``ring_in``          in   brd_clk  Ring serial input.
``ring_en``          in   brd_clk  Ring shift enable. The first edge with it low after a shift
                                   executes the command.
``ring_out``         out  brd_clk  Ring serial output.
``test_mode``        in   static   Scan test. Strapped low in operation.
``bist_mode``        in   async    Memory BIST, high for the whole test.
``bist_done``        out  static   The march has ended.
``bist_fail``        out  static   A read missed during the march.
===================  ===  =======  =============================================================

Every clocked input is sampled on the rising edge of its clock, and every
clocked output changes after the rising edge. The timing budgets at the pins
are in the integration notes, section Port timing at the pins.

Sample bus
----------

One beat carries one branch, and the branches come in the order 0, 1, 2, 3.
``smp_frame`` is high only on branch 0's beat of the first header sample. The
bus has no valid signal: every beat carries a sample. The capture locks on a
frame mark and then expects the next one exactly ``4 x (256 + body_len)``
beats later. The rules of lock are in the specification, section Frame lock.
Beats that arrive while the core is held in reset are not taken.

Output port
-----------

A tap moves on a rising edge of ``brd_clk`` at which both ``out_valid`` and
``out_ready`` are high. ``out_i``, ``out_q``, ``out_branch`` and ``out_start``
are stable while ``out_valid`` is high and not yet taken, and ``out_valid``
falls without a move only when ``brd_rst_n`` is asserted. The port can move a
tap on every edge. A response is 256 taps of one branch, tap 0 first. Taps of
different responses never interleave. Once tap 0 of a response has moved, 255
more taps of the same branch follow, unless ``brd_rst_n`` is asserted. After a
core reset the rest of the response is made of zero taps, also when
``out_ready`` was held low through the whole reset.

Within a frame you see the ready responses with the lowest quarter point
first, and within a quarter point the lowest branch first. ``out_start`` marks
tap 0 of the quarter point 0 response of each branch, so you can count
quarter points from it even after responses were dropped.

The port is quiet (``out_valid`` low) while ``brd_rst_n`` is low, and while
the core is held in reset once the response in flight has been completed with
zero taps.

Register ring
-------------

The ring is a 40-bit shift register per chip, clocked by ``brd_clk``. While
``ring_en`` is high, each edge shifts ``ring_in`` into bit 0 and
``ring_out`` shows bit 39, so chips chain ``ring_out`` to ``ring_in``. A
command is ``{write, address[6:0], data[31:0]}``, sent most significant bit
first. At the first edge with ``ring_en`` low after a shift, the chip
executes the command in its register: it writes ``data`` when ``write`` is 1,
and then loads ``{0, address, value}`` with the register's value after the
write, which the next command shifts out.

=======  =============  ==========  ====================================================  =======
Address  Register       Access      Fields                                                Reset
=======  =============  ==========  ====================================================  =======
0x00     ID             R           [31:0] ``0xCE570001``
0x01     CONFIG         RW          [11:0] ``body_len``, [16] ``enable``                  3780, 1
0x02     TRACKER        RW          [7:0] ``thr_mult``, [10:8] ``alpha``                  32, 2
0x03     TABLE_CONTROL  RW          W: [0] start a load, [1] commit. R: [1:0] table       0
                                    state (0 invalid, 1 load requested, 2 loading, 3
                                    valid), [10:2] words written
0x04     TABLE_DATA     W, reads 0  [31:16] ``R[k].I``, [15:0] ``R[k].Q`` of the next
                                    bin
0x05     STATUS         R, W1C      [0] locked, [1] core reset seen, [2] hand-over busy,  0
                                    [3] command dropped (write 1 to clear)
0x06     LOCK_LOSSES    R           [15:0] losses of frame lock                           0
0x07     DROPPED        R           [15:0] responses dropped                              0
0x08     SKIPPED        R           [15:0] tracker passes skipped                         0
0x09     PADDED         R           [15:0] responses completed with zero taps             0
0x0A     FRAMES         R           [15:0] frame starts in lock, the one that gains lock  0
                                    included
=======  =============  ==========  ====================================================  =======

Other addresses read 0 and ignore writes, and writes to the read-only
registers are ignored too. Bits that the table does not list read 0. Counters
wrap at 16 bits. A write of ``body_len`` below 2,048 is stored as 2,048. A
TABLE_CONTROL write with both bits set starts a load, and one with neither bit
set does nothing.

LOCK_LOSSES, DROPPED, SKIPPED, FRAMES, STATUS[0] and the table state and word
count are kept in the core. The ring reads a copy that follows the core
continuously and lags it by at most 40 ``brd_clk`` cycles. The copy reads 0
while STATUS[1] reads 1, and after a board reset until the first copy
arrives a few cycles later. The copy also carries the configuration that the
core holds, which the ring takes only after a board reset. The core's
counters are cleared by a core reset and by BIST, and PADDED by a board
reset. STATUS[1] to STATUS[3] are the board side's own and do not lag.

The counters count these events:

* DROPPED counts, at each header end, every response of the previous frame
  that had not started, and during a board reset the response in flight and
  every response of the current frame that had not started. The responses of
  a branch whose transform or tracker pass was still running at the header
  end are among them, also when that pass is later skipped. It does not count
  the responses of a skipped tracker pass.
* SKIPPED counts tracker passes left out because the sender was still reading
  the same branch.
* PADDED counts responses that the board side completed with zero taps.

Table states
~~~~~~~~~~~~

=====  ==============  ============================================  =========================================
State  Name            Behaviour                                     Left by
=====  ==============  ============================================  =========================================
0      Invalid         After a core reset, BIST or a commit at a     Start: state 1, count set to 0
                       count other than 256. No branch is
                       estimated. Words and commits are ignored.
1      Load requested  A table that was valid stays in use. Words    The load begins (state 2) at the first
                       and commits are ignored.                      frame start at which no transform runs or
                                                                     waits, or at once while capture is
                                                                     unlocked and no transform runs or waits.
                                                                     Start: count set to 0.
2      Loading         No branch is estimated. Each word is written  Commit at a count of 256: state 3. Commit
                       to the next bin from bin 0 and counted.       at any other count: state 0, count kept.
                       Words past 256 are counted up to 511 but not  Start: the load restarts at bin 0.
                       written.
3      Valid           Branches with a valid tail are estimated at   Start: state 1, count set to 0
                       each header end. Words and commits are
                       ignored.
=====  ==============  ============================================  =========================================

Estimation resumes at the first header end after a commit, and the branch
states are kept through a load.

Hand-over to the core
~~~~~~~~~~~~~~~~~~~~~

Writes to CONFIG, TRACKER, TABLE_CONTROL and TABLE_DATA are handed to the
core one at a time through a request and acknowledge handshake. A write made
while STATUS[2] (hand-over busy) or STATUS[1] (core reset seen) reads 1 is
dropped, sets STATUS[3] and leaves the register unchanged. The ring requests
the hand-over two ``brd_clk`` edges after the write executes, and STATUS[2]
reads 1 from the executing edge until the hand-over ends, at most 10 cycles
after it. That is less than one 41-cycle ring command, so a host that shifts
commands back to back never loses one in operation.

A write to CONFIG or TRACKER hands over the fields of both registers together.
The core applies them at its next frame start. After every core reset the
ring also hands both registers over without a write, as soon as STATUS[1] has
fallen. A board reset whose pad falls at least two ``brd_clk`` edges before
STATUS[1] falls, or three when a synchronizer settles late, cancels this
hand-over, so the core keeps its reset values, which CONFIG and TRACKER then
read. A later board reset can let the hand-over complete, and CONFIG and
TRACKER then read the values handed over.

A board reset does not change the core's configuration, and the ring hands
nothing over because of it. The core keeps the values last handed over to it,
applied at a frame start or not yet, and returns them in the status copy.
CONFIG and TRACKER are loaded from the first copy that the core made after
the board reset had been released and no hand-over was in flight. The copy
arrives at the 13th ``brd_clk`` edge after ``brd_rst_n`` rises, or up to the
16th when synchronizers settle late, so before a command shifted in after the
release can execute. Until it has arrived, STATUS[2] reads 1, CONFIG and
TRACKER read their reset values, and a write that needs a hand-over is
dropped with STATUS[3]. If the core is held in reset at the time, the copy
waits until it runs and then carries the reset values that the core took. A
later write to CONFIG or TRACKER changes only the fields that it writes, so a
TRACKER write hands the core's own ``body_len`` and ``enable`` back unchanged.

A hand-over that the ring has requested is completed with its full kind and
data even when ``brd_rst_n`` is asserted before the core has taken it. A
CONFIG or TRACKER write or a table command that executed before the pad of
``brd_rst_n`` fell therefore takes effect in the core exactly once, and the copy that
reloads CONFIG and TRACKER includes it. Only a core reset withdraws a
requested hand-over.

Where requests meet
-------------------

Each table below names the requests that can meet and the outcome. Where the
order is free, any order gives the same result or the table says which
results can occur.

Shared SRAMs
~~~~~~~~~~~~

Every shared SRAM has a fixed-priority arbiter that grants one request in the
cycle it is made. A request that is not granted is made again in the next
cycle, without loss of data. A sender read needs its capture SRAM and its
tracker SRAM in the same cycle and is repeated until both grant it.

================  ==================  ====================  ====================================================
SRAM              Requests, highest   Can meet              Outcome
                  priority first
================  ==================  ====================  ====================================================
Capture SRAM of   Block former,       Block former and any  The block former is granted at once and never waits.
branch ``b``      sender, engine,     other                 The words differ: header writes go to the half of
                  tracker                                   the new frame, and tail writes to words 0 to 63 of
                                                            the other half once the previous frame's work on
                                                            them has ended. An early frame mark breaks neither
                                                            rule (Frame marks).
                                      Sender and engine,    The sender is granted and the engine waits. The
                                      both on branch ``b``  sender reads the previous frame's half and the
                                                            engine the current frame's, so the data do not
                                                            depend on the order.
                                      Sender and tracker,   Never at once. A tracker pass that would start while
                                      both on branch ``b``  the sender reads its branch is skipped.
                                      Engine and tracker    Never on one SRAM. The tracker works on the branch
                                                            whose transform has just ended and the engine on a
                                                            later one.
Tracker SRAM T0   Sender, tracker     Sender on one branch  The sender is granted and the tracker waits. The
(branches 0, 2)                       of the pair, tracker  words differ, so the order is free.
or T1 (1, 3)                          on the other
Reciprocal table  Table load, engine  Never                 A load begins only while no transform runs or waits,
                                                            and no transform starts while the table is invalid.
Banks B0 to B3    Engine, BIST        Never                 The BIST port is enabled only while the core is held
                                                            in reset (BIST against functional access).
================  ==================  ====================  ====================================================

Ring against the core
~~~~~~~~~~~~~~~~~~~~~

===============================  ====================================================================
Requests                         Outcome
===============================  ====================================================================
CONFIG or TRACKER write while a  The ring's register and its read-back change at once. The core keeps
frame runs                       the old values until the first frame start after the hand-over.
Hand-over that lands on a frame  Order free. The values apply at that frame start or the next. If the
start                            hand-over lands in the cycle of the frame mark, ``body_len`` applies
                                 one frame after the other three fields.
``enable`` written to 0          From the next frame start no header end is estimated. Responses
                                 already estimated follow the usual rules, and the branch states are
                                 kept.
TABLE_CONTROL or TABLE_DATA      As in the table states above. A start or word while STATUS[1] reads 1
write                            is dropped.
Write to CONFIG, TRACKER,        Dropped. STATUS[3] is set and the register is unchanged.
TABLE_CONTROL or TABLE_DATA
while STATUS[1] or STATUS[2]
reads 1
``brd_rst_n`` during a           The core takes the command whole, exactly once. CONFIG and TRACKER
hand-over                        then read the values that the core holds, this command's included.
``core_rst_n`` during a          The request is withdrawn when STATUS[1] rises, and the core never
hand-over                        takes it. A command that the core had already taken is lost with the
                                 rest of its state. CONFIG and TRACKER are handed over again once
                                 STATUS[1] has fallen.
CONFIG or TRACKER write after a  Only the fields that it writes change. The other register's fields go
board reset                      to the core as the core holds them.
STATUS write                     Bit 3 of the data clears STATUS[3]. Other bits are ignored. It is
                                 never dropped.
Read of a copied counter or      The read returns a value at most 40 ``brd_clk`` cycles old.
state while the core changes it
===============================  ====================================================================

Table load against the transforms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ======================================================================
Requests                          Outcome
================================  ======================================================================
Start while transforms run or     The load begins at the first frame start after they have ended, so no
wait                              transform reads a part-loaded table. Until then a valid table stays in
                                  use.
Header end while loading          No branch is estimated. Tails are still written, the branch states are
                                  kept, and responses of the previous frame follow the usual rules.
Commit, then the next header end  Every branch with a valid tail is estimated and smoothed against its
                                  kept state.
Core reset or BIST during a load  The table is invalid (state 0). You must load it again from a start.
Board reset during a load         The core goes on loading with its word count. A word whose hand-over
                                  was requested before the reset is still written. The ring's copy
                                  reads 0 until the next copy. A new start restarts the load at bin 0.
================================  ======================================================================

Port back-pressure against the schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  =====================================================================
Requests                          Outcome
================================  =====================================================================
``out_ready`` low                 The port holds its tap. Up to eight taps wait in the output FIFO, and
                                  then the sender waits. The engine and the tracker go on.
Header end with responses of the  Each is dropped and counted in DROPPED, whether it was ready or not.
previous frame not started
Header end with a response of     The response is sent to its end. The tails of branch ``b`` are not
branch ``b`` in flight            written in this frame, so branch ``b`` is not estimated in the next
                                  frame.
Header end with a transform or    The work finishes undisturbed and sends nothing. Its responses are
tracker pass of branch ``b`` of   dropped and counted in DROPPED. The tails of branch ``b`` are not
the previous frame running        written in this frame, so branch ``b`` is not estimated in the next
                                  frame. Only an early frame mark brings this about (Frame marks).
Tracker pass of branch ``b`` due  The pass is skipped and counted in SKIPPED. Branch ``b`` sends no
while the sender reads branch     responses in this frame, which DROPPED does not count, and its state
``b``                             is left as it was.
Header beat of branch ``b`` into  Happens only when a response is held across two header ends, or after
the half that a transform,        two early frame marks. The sample is not written, and that block is
tracker pass, waiting response    never estimated, because its tail was not written or lock was lost.
or the sender of branch ``b``
uses
Sender and tracker on one         The sender is granted and the tracker waits.
tracker SRAM
================================  =====================================================================

BIST against functional access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  =====================================================================
Requests                          Outcome
================================  =====================================================================
``bist_mode`` rises in operation  The core is held in reset about three ``core_clk`` cycles later, with
                                  the outcome of a core reset. ``A_BIST_EN`` rises four cycles after
                                  that and the first BIST access follows two cycles later.
``bist_mode`` falls               BIST accesses stop two to three ``core_clk`` cycles after the pad
                                  falls, ``A_BIST_EN`` falls two cycles after that, and the core leaves
                                  reset about ten cycles after the pad. The table, every branch state
                                  and every tail are invalid.
``bist_mode`` falls before        The march is abandoned, and both flags stay low.
``bist_done``
Functional and BIST access to     Never in one cycle. ``A_MEN`` and ``A_BIST_MEN`` are 0 for at least
one SRAM                          two cycles on each side of every change of ``A_BIST_EN``.
``core_rst_n`` low during BIST    The march stops and both flags fall at once. ``A_BIST_EN`` then falls
                                  without the two guard cycles, which only the abandoned march could
                                  notice. If ``bist_mode`` is still high when ``core_rst_n`` rises, the
                                  march starts again from its first element.
``bist_mode`` already high when   The march runs as after an entry. The core can leave reset for one
``core_rst_n`` rises              ``core_clk`` cycle before it is held and makes no SRAM access in it.
                                  STATUS[1] stays 1.
``brd_rst_n`` during BIST         The march is not affected.
``bist_mode`` high with           Not allowed. In shift mode the core is not held, so the march would
``test_mode`` high                meet functional access.
================================  =====================================================================

Resets
~~~~~~

The core reset is asserted at once. The board reset lowers ``out_valid`` at
once and reaches the rest of the board side at the second ``brd_clk`` edge
after the pad falls. Both are released through synchronizers, as the
integration notes describe. The outcomes below hold for each reset alone, in
the middle of traffic.

================================  ======================================================================
Event                             Outcome
================================  ======================================================================
``core_rst_n`` low while a        The board side completes the response with zero taps of the same
response is on the port           branch, with ``out_start`` low, and counts it once in PADDED. If
                                  ``out_ready`` is low, the held tap leaves when it rises and the zero
                                  taps follow, also when the core has left reset by then. Up to three
                                  taps of the estimate can still leave after the pad falls, four when
                                  a synchronizer settles late, and the rest of the output FIFO's taps
                                  are lost. No further tap leaves until the core runs again and starts
                                  a new response.
``core_rst_n`` low, the rest of   Capture unlocks without a count. The core's counters read 0, the table
the chip                          is invalid, and every branch state and tail is invalid, so the first
                                  estimate of each branch after the reload is sent unsmoothed. STATUS[1]
                                  reads 1. The ring keeps CONFIG and TRACKER and hands them over again
                                  when the core runs.
``core_rst_n`` pulse of any       Every pulse that the core's reset synchronizer takes, however short,
width                             has the outcomes above. The reset sets a request in the core that
                                  stays up until the board side has acknowledged it and the core has
                                  run for 16 ``core_clk`` cycles, and STATUS[1] reads 1 while the
                                  board side sees the request. Pulses that come closer together than
                                  that can be seen as one reset, which ends after the last of them.
First cycles after                STATUS[1] rises at the second ``brd_clk`` edge after the pad falls.
``core_rst_n`` rises              It falls at the fourth or fifth edge after the pad rises, but not
                                  before the fifth edge after the pad fell, so the shortest pulse shows
                                  for three cycles. A synchronizer that settles late adds one edge to
                                  each figure, and two to the fall after a pulse of 15 ns or less. A
                                  write that executes while STATUS[1] reads 1, such as a
                                  table start at the first ``brd_clk`` edge after the pad rises, or
                                  during the hand-over that follows, is dropped with STATUS[3], and the
                                  table stays invalid (state 0). The capture takes beats from about four
                                  ``smp_clk`` edges after the pad, and a frame mark before then is
                                  missed.
``brd_rst_n`` low while a         ``out_valid`` falls at once and the response is cut. The core drops
response is on the port           the response in flight, every response of the current frame that has
                                  not started, and every response of a frame whose header end comes
                                  during the reset, and counts each in DROPPED. A response whose last
                                  tap had already entered the output FIFO is lost without a count.
``brd_rst_n`` low, the rest of    At the second ``brd_clk`` edge after the pad falls, or the third when
the chip                          a synchronizer settles late, the ring's own state returns to its reset
                                  values, PADDED and STATUS[3] are cleared, and a shift in progress is
                                  lost. A shift at the first edge still moves the ring. A write that
                                  executed before the pad fell is handed over and taken exactly once. A
                                  command that executes 2.5 ns or more after the pad falls, such as a
                                  shift that the host's own reset cuts short, is lost and nothing is
                                  handed over. A command that executes less than 2.5 ns after the fall
                                  is either taken exactly once or lost, and CONFIG and TRACKER then read
                                  what the core holds in both cases. Times are between the pad of
                                  ``brd_rst_n`` and the ``brd_clk`` edge at its pad (integration notes,
                                  Board reset at the pins). A hand-over that the ring has requested is
                                  completed. The core's configuration, estimation, counters and table
                                  are not affected.
First cycles after ``brd_rst_n``  Shift edges up to the fifth ``brd_clk`` edge after the pad can be
rises                             lost. CONFIG and TRACKER take the core's values from the status copy
                                  at the 13th to 16th edge after the pad, and STATUS[2] reads 1 from
                                  the board side's reset until then (Hand-over to the core). Nothing
                                  is handed to the core. The port starts again with the next response
                                  that the core starts, and later frames are intact.
``test_mode`` high                Every reset synchronizer is bypassed. The capture takes the first beat
                                  after ``core_rst_n`` rises, so a frame mark on that beat locks it. A
                                  ring write is handed over only if the pad of ``brd_rst_n`` falls after
                                  the second ``brd_clk`` edge that follows its execution.
================================  ======================================================================

Frame marks
~~~~~~~~~~~

================================  ======================================================================
Event                             Outcome
================================  ======================================================================
Mark missing at the expected      Counted in LOCK_LOSSES. The beat is dropped and capture waits unlocked
frame start                       for the next mark. The frame in progress sends its responses as usual,
                                  and the first frame after the next mark sends none.
Mark at any other beat while      Counted in LOCK_LOSSES and FRAMES. A new frame starts at once and
locked                            sends no responses, because every tail is invalid. At its header end
                                  the previous frame's unstarted responses are dropped, its branches not
                                  yet transformed are left out, and a transform and tracker pass already
                                  running finish without sending.
Such a mark while a transform or  The new header ends about 4,096 core cycles after the mark. Each branch
tracker pass of the previous      whose transform, tracker pass or response in flight is still running
frame runs                        in the core cycle of that header end finishes its work undisturbed.
                                  The responses of the previous frame that have not started are dropped
                                  and counted in DROPPED, the running branches' included, and the
                                  running branches' tails are not written in the new frame, so they are
                                  not estimated in the frame after it. The other branches are.
Second mark before the new        Counted in LOCK_LOSSES and FRAMES, and that frame sends nothing
header ends                       either. No header ends in between, so the previous frame's ready
                                  responses go on leaving until the next header end. A header sample of
                                  branch ``b`` is left out while its half is the one that a transform,
                                  tracker pass, waiting response or response in flight of branch ``b``
                                  uses, so those responses stay intact. At the next header end the row
                                  above applies.
Mark while the core is held in    Ignored.
reset
================================  ======================================================================

A header end looks at one core cycle, the one in which it is marked, a few
cycles after the last header beat reaches the pins. A branch counts as
running from the start of its transform to the end of its tracker pass, and
while the sender reads one of its responses. With one lane and the port never
held off, the transform of branch ``b`` starts about 20 + 2,676 ``b`` core
cycles after its own header end (2 for branch 0), and its tracker pass ends
about 3,270 + 2,676 ``b`` cycles after it, so the last pass ends about 11,300
cycles after the header end. Waits for the capture SRAM move these figures by
a few tens of cycles. A mark less than about 7,200 cycles after a header end
(11,300 less the 4,096 cycles of the new header) therefore finds at least
branch 3 at work, or not yet started. A branch whose transform has not started
is left out and keeps its tails.

Two examples with test frames and the port never held off:

* One mark 4,400 cycles after a header end. The new header ends 8,496 cycles
  after the first. Branch 0 has sent its first two responses, branch 1's first response
  is in flight and finishes, branch 2 is in its tracker pass and branch 3 in
  its transform. The other 13 responses of the frame are counted in DROPPED,
  and in the frame after the new one only branch 0 is estimated.
* Two marks, 5,000 cycles after a header end and 1,200 cycles later. The next
  header ends 10,296 cycles after the first. Branch 0's first two responses, branch 1's first
  and branch 2's first, which is in flight, are sent, and the other 12 are
  counted in DROPPED. Branch 3 is in its transform, so in the frame after the
  second new one branches 0 and 1 are estimated.

Pinout
------

Each edge has 21 pad sites. The table gives them in order, west and east from
south to north, south and north from west to east.

====  ===============  ===============  ===============  ===============
Site  West             South            East             North
====  ===============  ===============  ===============  ===============
1     VSS              IOVSS            VSS              IOVDD
2     smp_q[4]         smp_q[11]        out_q[0]         core_rst_n
3     smp_q[3]         smp_q[10]        out_q[1]         test_mode
4     smp_q[2]         smp_q[9]         out_q[2]         bist_mode
5     smp_q[1]         smp_q[8]         out_q[3]         bist_done
6     smp_q[0]         smp_q[7]         out_q[4]         bist_fail
7     smp_i[11]        smp_q[6]         out_q[5]         VDD
8     smp_i[10]        smp_q[5]         out_q[6]         VSS
9     smp_i[9]         VDD              out_q[7]         IOVSS
10    smp_i[8]         VSS              out_q[8]         IOVDD
11    smp_clk          core_clk         brd_clk          out_i[10]
12    smp_frame        ring_en          out_q[9]         out_i[9]
13    smp_i[7]         ring_in          out_q[10]        out_i[8]
14    smp_i[6]         ring_out         out_q[11]        out_i[7]
15    smp_i[5]         brd_rst_n        out_branch[0]    out_i[6]
16    smp_i[4]         VDD              out_branch[1]    out_i[5]
17    smp_i[3]         VSS              out_valid        out_i[4]
18    smp_i[2]         IOVDD            out_ready        out_i[3]
19    smp_i[1]         IOVSS            out_start        out_i[2]
20    smp_i[0]         IOVDD            out_i[11]        out_i[1]
21    VDD              IOVSS            VDD              out_i[0]
====  ===============  ===============  ===============  ===============

Core supplies use sg13g2_IOPadVdd and sg13g2_IOPadVss, I/O supplies
sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss, and the corners sg13g2_Corner.
