Integration notes
=================

The channel estimator is a square IHP SG13G2 die of 2,342 um with 84 pads. It
takes four antenna branches from the tuner on a 30.24 MHz sample bus along the
west edge, estimates each branch's channel from the PN header of every frame,
and hands four responses of 256 taps per branch and frame to the demodulator
on a 15.12 MHz port along the east edge. A host configures it through a
register ring on the south edge, and a tester reaches scan and memory BIST
through pads on the north edge.

The ports, the ring registers and the outcome wherever two requests meet are
specified in the interface description, with the reset rules of release 1.1.
Slack, skew, power and drop of release 1.0's routed chip are kept in the
specification, section Figures of the routed chip, and those of release 1.2
in the README. Release 1.0 is signed
off, and so is release 1.1, a functional ECO on its database. The README
gives the figures of releases 1.2 and 1.2.1, says which figures come from which run, and
lists what is open. The section Errata of release 1.0 at the end tells you
how to work with release 1.0 silicon.

Release 1.2
-----------

Release 1.2 is release 1.1's function built again for power, from RTL to
GDS. Nothing changes for a board. The die, the pad ring and its order, the
bond pads, the supplies, the ring registers and their reset values, the port
timing budgets and every cycle at the pins are those of release 1.1, and the
same top-level testbench passes unchanged. Inside, 27 clock gates stop the
clock of most registers while their units have no work, and balanced clock
trees with smaller leaves replace release 1.0's, so the power-virus power
falls from 73.75 mW to 47.92 mW and the header window's from 42.3 mW to
16.9 mW (release 1.2.1, run ``release14``). The core_clk insertion delay
from the pad rose from 2.08 to 2.63 ns at the slow corner (sign-off's mean),
and the port budgets count from the trees' mean arrival as before, so every
port timing of release 1.1 holds. For a tester, the core_clk chains are 872
to 875 flops long (section Scan), with the spare flops and release 1.1's new registers, and the
BIST sequence and its cycle count are unchanged.

Release 1.2.1 mends four reset and frame-mark faults of release 1.2's RTL,
and a board sees three changes, all stated in the interface description.
The board side's registers take a board reset at the second ``brd_clk`` edge
after the pad falls, while ``out_valid`` still falls at once, so shift the
first ring command from the sixth edge after ``brd_rst_n`` rises. After a
core reset up to three taps of the estimate can leave before the zero taps.
A board reset within the last two board edges before STATUS[1] falls after a
core reset can let the ring's hand-over of CONFIG and TRACKER complete.

Pads
----

Every signal pad is a 3.3 V I/O cell. The table gives the pads by edge. The
site of every pad, counted from the south-west corner, is in the interface
description, section Pinout, and the centre of every bond pad is listed in
``doc/pinout.csv``, which ``flow/pinout.tcl`` writes from the routed database.

=====  ==========================================================  ==================================
Edge   Signal pads                                                 Supply pads
=====  ==========================================================  ==================================
West   ``smp_clk``, ``smp_frame``, ``smp_i[11:0]``,                VSS, VDD
       ``smp_q[4:0]``
South  ``smp_q[11:5]``, ``core_clk``, ``ring_en``, ``ring_in``,    VDD x2, VSS x2, IOVDD x2, IOVSS x3
       ``ring_out``, ``brd_rst_n``
East   ``brd_clk``, ``out_q[11:0]``, ``out_branch[1:0]``,          VSS, VDD
       ``out_valid``, ``out_ready``, ``out_start``, ``out_i[11]``
North  ``core_rst_n``, ``test_mode``, ``bist_mode``,               VDD, VSS, IOVDD x2, IOVSS
       ``bist_done``, ``bist_fail``, ``out_i[10:0]``
=====  ==========================================================  ==================================

The clock pads sit at site 11, the middle of their edges. The sample bus
fills the west edge and the west half of the south edge, and the output port
the east edge and the east half of the north edge.

=======================  ========================================  ==================================================
Cell                     Used for                                  Drive and load
=======================  ========================================  ==================================================
``sg13g2_IOPadIn``       Every input, clocks and resets included   Timed with board edges of 0.5 to 1 ns (10 to 90%)
``sg13g2_IOPadOut30mA``  Every output                              30 mA. Timed at 15 pF, at which the pad takes
                                                                   4.98 ns at the slow corner (synthesized netlist,
                                                                   commit ce5c019).
``sg13g2_IOPadVdd``,     Core supply, five of each                 None
``sg13g2_IOPadVss``
``sg13g2_IOPadIOVdd``,   Pad ring supply, four of each             None
``sg13g2_IOPadIOVss``
``sg13g2_Corner``        The four corners                          None
``sg13g2_Filler200``     Every 1 um gap beside a pad               None
``bondpad_70x70``        70 um outside every pad, 81 um pitch      None
=======================  ========================================  ==================================================

The 30 mA pad was chosen because the 16 mA pad's delay tables end at exactly
15 pF. The kit gives the 30 mA pad a capacitance limit of 2.6 pF on its pad
pin, but its tables reach 30 pF, and sign-off holds the board load to that
range. Keep each output's board load at or below 15 pF, which is the load
that timing assumes.

No output is ever released to high impedance, so you must not connect two
outputs together. You must drive every input, the mode pads included, and
strap ``test_mode`` low on a receiver board. In shift mode seven pads change
their meaning: ``smp_i[5:0]`` are the scan inputs, ``smp_i[6]`` is the scan
enable and ``out_i[5:0]`` are the scan outputs.

Supplies
--------

==========  ====================================  =======  ==============  ======================
Supply      Pads                                  Nominal  Timed over      Feeds
==========  ====================================  =======  ==============  ======================
VDD, VSS    Five of each, at least one per edge   1.2 V    1.08 to 1.32 V  Core cells and SRAMs
IOVDD,      Four of each, south and north edges   3.3 V    3.0 to 3.6 V    Pad ring
IOVSS
==========  ====================================  =======  ==============  ======================

The ranges are those of the kit's slow and fast corners, at which sign-off
times the chip. The power of the power-virus window, the workload that was
chosen as the worst case, is in the figures table of the specification.
Divide the core-grid power by 1.2 V for the VDD current, which the five VDD
pads share.

The on-chip static drop limit (2% at 1.25 times the power-virus power) covers
only the die from the core supply pads inwards. The drop in the package, the
bond wires and the board comes on top of it and must be budgeted by the board
team against the 1.08 V at which the chip is timed.

The design has no power-on reset and puts no order on the two supplies. How
the kit's I/O cells behave while IOVDD is up and VDD is not was not analyzed.

Clocks
------

The three clocks are mutually asynchronous. The chip has no clock monitor, so
a clock that stops simply stops its domain.

============  ==========  =========  ================================================
Clock         Frequency   Pad        Use
============  ==========  =========  ================================================
``core_clk``  120.96 MHz  south, 11  Core, 16 times the sample rate of 7.56 Msample/s
``smp_clk``   30.24 MHz   west, 11   Forwarded by the tuner with the sample bus
``brd_clk``   15.12 MHz   east, 11   Output port and register ring, shared with the
                                     demodulator and the host
============  ==========  =========  ================================================

The constraints assume a 50% duty cycle. The core takes at most one sample
beat every other core_clk cycle, and the sample FIFO has no overflow check, so
``smp_clk`` must never run faster than half of ``core_clk``. In shift mode the
tester drives all three clock pads from one 20 MHz source with their rising
edges together.

Power-up and reset
------------------

The core reset is asserted at once. The board reset lowers ``out_valid`` at
once and reaches the board side's registers at the second ``brd_clk`` edge
after the pad falls. The release passes through a two-flop synchronizer in every clock domain, so the clocks
must run for a release to take effect.

==================  =================================================  ==============================================
Pad                 Resets                                             Released
==================  =================================================  ==============================================
``core_rst_n``      The core_clk logic, the BIST controller, the       The BIST controller 2 core_clk edges after the
                    ring's core side and the sample domain             pad rises, the rest of the core 2 edges later,
                                                                       the sample domain 2 smp_clk edges after that
``brd_rst_n``       The ring's shift register and status, the output   4 brd_clk edges after the pad rises
                    port, PADDED, the output FIFO's read side, and
                    its write side through a synchronizer. CONFIG and
                    TRACKER reload from the core.
``bist_mode`` high  The core apart from the BIST controller, for the   About ten core_clk cycles after the pad falls
                    whole mode
``test_mode`` high  Nothing. It bypasses every reset synchronizer, so  With the pad
                    each reset acts straight from its pad.
==================  =================================================  ==============================================

Power-up
~~~~~~~~

#. Hold ``core_rst_n`` and ``brd_rst_n`` low, and ``test_mode`` and
   ``bist_mode`` low, while the supplies ramp.
#. Start all three clocks and keep both resets low for at least four
   ``brd_clk`` cycles after that. The four-state testbench finds every control
   output known from the fourth ``brd_clk`` edge of the reset.
#. Release ``brd_rst_n`` and ``core_rst_n`` in either order. The benches
   release ``brd_rst_n`` first.
#. Shift the first ring command from the sixth ``brd_clk`` edge after
   ``brd_rst_n`` rose. Bits shifted earlier can be lost while the ring leaves
   reset.
#. Read STATUS until bits 1 and 2 are 0. The core is then running, the ring
   holds the core's configuration, and the next write is handed over.
#. Write CONFIG and TRACKER, then load and commit the reciprocal table.
#. Drive the sample bus. The capture takes beats from about four ``smp_clk``
   edges after ``core_rst_n`` rose, so a frame mark before then is missed and
   lock waits for the next one. The first frame in lock only stores the tails,
   so the first responses follow the second header's end.

After power-up the ring reads as follows:

==============  ==============  =========================================
Register        Value           Note
==============  ==============  =========================================
ID              ``0xCE570001``
CONFIG          ``0x00010EC4``  ``body_len`` 3,780, estimation enabled
TRACKER         ``0x00000220``  ``thr_mult`` 32, ``alpha`` 2
TABLE_CONTROL   ``0x00000000``  Table invalid, no words
STATUS          ``0x00000000``  Bit 0 rises once capture has locked. Bit 2
                                can read 1 during a hand-over.
==============  ==============  =========================================

The four-state testbench checks this start on the netlist. It starts every
flop and SRAM word unknown, holds both resets low from time zero and, from that
fourth edge to core cycle 4,000, finds no unknown value on ``out_valid``, ``out_start``, ``out_branch``, ``ring_out``,
``bist_done`` or ``bist_fail``, nor on ``out_i`` and ``out_q`` while
``out_valid`` is high. It releases ``brd_rst_n`` and then ``core_rst_n`` 13
core cycles later, streams samples with frame marks, and reads ID and STATUS
through the ring, so that a netlist whose clocks or ring do not work cannot
pass. It passed on the routed netlist of commit 1fac013.

Resetting one domain
~~~~~~~~~~~~~~~~~~~~

You can reset either domain while the other runs. The interface description
gives every outcome. The rules for the host are these:

* A core reset of any length is seen by the board side. The port pads a
  response in flight, also when ``out_ready`` is low through the reset, and
  the ring hands CONFIG and TRACKER over again once the core runs.
* After a core reset, read STATUS until bit 1 is 0, then load the table again.
  CONFIG and TRACKER are kept. Estimation resumes from invalid branch states,
  so the first estimate of each branch is sent unsmoothed.
* A board reset leaves the core's configuration as it is. After it, read
  STATUS until bit 2 is 0 before the next write. CONFIG and TRACKER then read
  what the core holds, and you need not write them again. A write that
  executed before the pad fell still reaches the core exactly once. A command
  that executes 2.5 ns or more after the pad falls is lost, and one that
  executes less than 2.5 ns after it is either taken exactly once or lost
  (Board reset at the pins). A host that lowers ``ring_en`` as its own reset
  arrives, within the pin timing below, executes a cut shift at least 40 ns
  after the fall, so the cut shift is always lost.
* Keep ``brd_clk`` running through a board reset. ``out_valid`` falls as the
  pad falls, but the board side's registers take the reset on brd_clk edges,
  from the second edge after the pad falls to the fourth after it rises. A
  pulse shorter than a period is held until those edges.

Register ring
-------------

The ring is a 40-bit shift register in every chip, clocked by ``brd_clk``.
You connect ``brd_clk`` and ``ring_en`` to every chip in parallel, drive
``ring_in`` of the first chip from the host, chain each ``ring_out`` to the
next chip's ``ring_in``, and read ``ring_out`` of the last chip. Check the
timing of each link against the budgets under Port timing at the pins.

Each rising edge of ``brd_clk`` with ``ring_en`` high shifts ``ring_in`` into
bit 0 of every chip. ``ring_out`` shows bit 39 and changes after the rising
edge. The first rising edge with ``ring_en`` low after a shift executes the
command that each chip holds, in every chip at once. A command is
``{write, address[6:0], data[31:0]}``, shifted most significant bit first.
Each chip then holds ``{0, address, value}``, the register's value after the
write, and the next shift brings it out, bit 39 first.

#. Shift 40 bits for every chip on the ring, the command for the chip farthest
   from the host first. Give a chip that you do not address a read of ID (all
   zeros).
#. Hold ``ring_en`` low for one edge to execute.
#. The next shift returns every chip's answer, the farthest chip's first.

With one chip, a command takes 41 ``brd_clk`` cycles (2.71 us). A read takes
two commands, because its value comes back during the next one, and a run of
reads can be pipelined that way.

A write to CONFIG, TRACKER, TABLE_CONTROL or TABLE_DATA is handed to the core
through a handshake that ends long before the next command can execute
(interface description, Hand-over to the core), so commands shifted back to
back are never dropped in operation. A write is dropped while the core is
held in reset and during the hand-over that follows a reset. STATUS bit 3
then records it. After a burst of writes, read STATUS, and clear bit 3 by
writing ``0x8`` to STATUS.

The register map is in the interface description. The two configuration
registers work as follows:

=============  =========  =====================================================================
Field          Register   Use
=============  =========  =====================================================================
``body_len``   CONFIG     Body samples per frame, 3,780 in operation and 2,048 in test. It
                          must match the stream, or every frame start counts as a loss of lock.
``enable``     CONFIG     0 stops estimation from the next frame start.
``thr_mult``   TRACKER    A tap is kept when its ``|I| + |Q|`` exceeds ``thr_mult`` / 16 times
                          the mean of taps 128 to 255 of the same estimate.
``alpha``      TRACKER    Each frame moves the smoothed estimate by 2\ :sup:`-alpha` of the
                          way to the new one.
=============  =========  =====================================================================

The core takes all four fields together at its next frame start.

Reciprocal table load
---------------------

The table holds ``R[k] = round(2^22 / X1[k])`` for the 256 bins, where ``X1``
is the engine's FFT of the transmitted header, taken as a cyclic block
without a tail. Each component is rounded half up and saturated to 16 bits.
The reference model's ``reciprocal_table`` computes it from the header, and
its exact arithmetic is in the specification, section Transform engine. For
the test header of the cases, every component lies within +/-5,794.

#. Write ``0x1`` to TABLE_CONTROL to request a load.
#. Read TABLE_CONTROL until bits 1:0 read 2 (loading) with a word count of 0.
   The load begins at once while capture is unlocked. In lock it begins at the
   first frame start at which no transform runs or waits, which in normal
   operation is the next frame start. Table words written before then are
   ignored.
#. Write the 256 words to TABLE_DATA, bin 0 first, each as
   ``{R[k].I[15:0], R[k].Q[15:0]}``.
#. Write ``0x2`` to TABLE_CONTROL to commit.
#. Read TABLE_CONTROL. It must read ``0x403`` (256 words, valid), and STATUS
   bit 3 must be 0. A dropped word leaves the count short, and the commit then
   leaves the table invalid (state 0). Start again from step 1.

A valid table stays in use until the load begins, and no header end is
estimated from then until the commit. Estimation resumes at the first header
end after the commit, and the branch states are kept, so smoothing continues.
On a ring of one chip the 258 commands take about 10,600 ``brd_clk`` cycles
(0.70 ms), more than an operation frame (0.53 ms), so a reload costs at least
the responses of two operation frames or three test frames. Responses that
were ready before the load began are still sent.

A core reset or BIST during a load leaves the table invalid, and you start
again from step 1. After a board reset during a load, the core is still
loading, so write ``0x1`` again, which restarts the load at bin 0, and send
all 256 words.

The ``table_load`` run of the top-level testbench loads a table while frames
run, checks the state and word count, checks that no estimate is sent while
the table is invalid and that smoothing continues after the reload, and
resets the core after 100 words of another load to find the table invalid.
It also sends a short load and stray table commands.

Memory BIST
-----------

The BIST marches over all eleven SRAMs at once, at speed, through their BIST
ports.

=================  ===  ===========  ===========================================================
Pin                Dir  Pad          Use
=================  ===  ===========  ===========================================================
``bist_mode``      in   north, 4     High for the whole test. Asynchronous, synchronized inside.
``bist_done``      out  north, 5     High when the march has ended, until ``bist_mode`` falls
``bist_fail``      out  north, 6     High when any read missed, until ``bist_mode`` falls
``core_clk``       in   south, 11    120.96 MHz
``core_rst_n``     in   north, 2     High. A low level stops the march and clears both flags.
``test_mode``      in   north, 3     Low
=================  ===  ===========  ===========================================================

#. With ``core_rst_n`` high and ``core_clk`` running, raise ``bist_mode``. The
   core is held in reset from about three ``core_clk`` cycles later.
#. Wait for ``bist_done``. It rises 5,136 ``core_clk`` cycles after
   ``bist_mode`` (42.5 us).
#. Read ``bist_fail`` once ``bist_done`` is high. It can rise before
   ``bist_done``, as soon as a read misses, and it does not tell which SRAM
   failed.
#. Lower ``bist_mode``. Both flags fall within a few cycles, and the core
   leaves reset about ten ``core_clk`` cycles later.
#. Read STATUS until bit 1 is 0, then load the table again. BIST leaves the
   table, every branch state and every tail invalid, and clears the core's
   counters.

Lowering ``bist_mode`` before ``bist_done`` abandons the march with both
flags low. While the core is held, the port pads a response in flight with
zero taps, ring writes to the core are dropped, and STATUS bit 1 reads 1. The
ring and the port keep running.

The march is March C- with all-zero and all-one words, which makes ten
accesses at every word. It goes through each macro's BIST port, so it does not
exercise the functional address and data pins. The read-data register in each
wrapper is shared by both ports and is tested.

The BIST testbench raises ``bist_mode`` 200 core cycles after reset, waits up
to 20,000 cycles for ``bist_done``, and counts exactly ten BIST accesses per
word at every SRAM (5,120 for each 512x32, 2,560 for the table and 640 for
each bank). It then checks that both flags hold for 50 cycles and that both
are low 20 cycles after ``bist_mode`` falls. A second run makes bit 21 of word
300 of tracker SRAM 1 stuck at 1 and expects ``bist_fail`` high. The 5,136
cycles were measured on the synthesized, placed and clock-tree netlists of
commit 0c903fb, and the routed netlist of commit 1fac013 passed both runs.

Scan
----

All 4,010 flops are scan flops on six chains, the 12 spare flops among
them. Scan shifts only, because no capture patterns were generated, and the
stuck-at coverage is not known. Every clock gate opens while ``scan_en`` is
high, so every register behind a gate shifts.

=====  ============  ===============  ================  =======
Chain  Clock         Scan input       Scan output       Flops
=====  ============  ===============  ================  =======
0      ``core_clk``  ``smp_i[0]``     ``out_i[0]``      875
1      ``core_clk``  ``smp_i[1]``     ``out_i[1]``      875
2      ``core_clk``  ``smp_i[2]``     ``out_i[2]``      875
3      ``core_clk``  ``smp_i[3]``     ``out_i[3]``      872
4      ``smp_clk``   ``smp_i[4]``     ``out_i[4]``      240
5      ``brd_clk``   ``smp_i[5]``     ``out_i[5]``      273
=====  ============  ===============  ================  =======

The lengths are those that the tracer found on the routed netlists of
releases 1.2.2 and 1.2.3 (runs ``release16``, ``rel17t`` and ``rel21``). Release 1.0 had 864, 864, 864, 861, 243 and 260
flops on the same chains.

#. Strap ``test_mode`` high and hold ``bist_mode`` low.
#. Hold ``core_rst_n`` and ``brd_rst_n`` high. In shift mode they act straight
   on the flops, and a low level clears every chain.
#. Drive ``core_clk``, ``smp_clk`` and ``brd_clk`` from one 20 MHz source
   (50 ns), rising together.
#. Hold ``smp_i[6]`` high to shift. Change the scan inputs no earlier than
   0 ns and no later than 20 ns after a rising edge, and strobe the scan
   outputs from 30 ns after a rising edge up to the next one.
#. Each chain is non-inverting. The bit applied at ``smp_i[k]`` before an edge
   appears at ``out_i[k]`` after exactly as many edges as the chain has flops,
   so loading the longest chain takes 875 edges (43.75 us).

The scan shift testbench traces the chains in the netlist and fails if a scan
input starts no chain, a chain stops, forks or mixes clocks, or a flop is on
no chain. It then shifts a pseudo-random pattern into every chain for the
length of the longest chain plus 256 cycles and checks that each pattern
appears at its ``out_i[k]`` after exactly the traced length. It passed on the
routed netlist of commit 1fac013 in 104 s.

The simulation gives each flop output 100 ps and has no wire delays, so it
cannot see hold violations. The routed chip of commit 1fac013 misses
shift-mode hold on scan paths at every corner (figures table of the
specification). On that chip the chains can fail at any shift frequency.

Port timing at the pins
-----------------------

Each clocked pin is timed against the rising edge of its clock at that
clock's own pad, so the pads and the clock trees are inside the chip's
budget. Inputs must hold their value until the edge (0 ns) and may change
again right after it.

=============================================  ========  ======================================  ==========
Pins                                           Clock     At the chip's pins                      Load
=============================================  ========  ======================================  ==========
``smp_frame``, ``smp_i``, ``smp_q``            smp_clk   Valid from 14 ns after each edge        none
``out_ready``                                  brd_clk   Valid from 43 ns after each edge        none
``out_i``, ``out_q``, ``out_branch``,          brd_clk   Valid by 23.137 ns after the edge that  15 pF
``out_start``, ``out_valid``                             launches them, held until the next      each
``ring_in``, ``ring_en``                       brd_clk   Valid from 26 ns after each edge        none
``ring_out``                                   brd_clk   Valid by 40.137 ns after the edge that  15 pF
                                                         launches it, held until the next
``core_rst_n``, ``brd_rst_n``, ``bist_mode``   none      Asynchronous                            none
``bist_done``, ``bist_fail``                   none      Static while ``bist_mode`` is high      15 pF
``test_mode``                                  none      Static                                  none
=============================================  ========  ======================================  ==========

The output port thus leaves 43 ns (65% of the period) for the board run and
the demodulator's setup, and the ring 26 ns for the run to the next device.
The sample bus leaves 19.068 ns from the latest data change to the next edge.
In shift mode every clocked pin has 20 ns in and 20 ns out against its clock
at 50 ns.

Chaining chips on the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets alone do not chain two of these chips, because ``ring_out`` is
bounded only at 40.137 ns after the edge and ``ring_in`` is signed off for
data up to 26 ns after it. The delays at the pins close the gap. They were
taken with ``make ring-budget`` from the extracted final database of release
1.0 (run ``release5``, commit ab5c123):

==============================================  ===========  ===========
Figure, from the ``brd_clk`` edge at its pad    Slow corner  Fast corner
==============================================  ===========  ===========
``ring_out`` change, latest                     8.043 ns     3.398 ns
``ring_out`` change, earliest                   6.457 ns     2.515 ns
``ring_in`` latest arrival that meets setup     63.144 ns    64.489 ns
``ring_in`` hold, data held until               -1.132 ns    -0.399 ns
``ring_en`` latest arrival that meets setup     60.237 ns    63.450 ns
``ring_en`` hold, data held until               -0.467 ns    -0.129 ns
==============================================  ===========  ===========

A link from one chip's ``ring_out`` to the next chip's ``ring_in`` meets the
signed-off 26 ns when the board run, plus the time by which the receiving
chip's ``brd_clk`` edge leads the sending chip's, stays within
26 - 8.043 = 17.96 ns. That is about 2.5 m of FR-4 stripline at 7 ps/mm, so
any board-level chain fits. For hold, the receiving chip's ``brd_clk`` edge
may lag the sending chip's by up to 2.515 + 0.399 = 2.91 ns, the earliest
change at the fast corner against the hold at ``ring_in``. The chip itself
meets setup at ``ring_in`` up to 63.1 ns, but only 26 ns is signed off.

The routed chip of commit 1fac013 meets these budgets in func and bist at
every corner. The slack of the individual ports was not recorded, and the
worst slack of all paths is in the figures table of the specification.

Board reset at the pins
~~~~~~~~~~~~~~~~~~~~~~~

Whether a ring command is taken across a board reset depends on the
``brd_clk`` edge at which the board reset's second synchronizer first samples
the fall of ``brd_rst_n``: a command that executes before that edge is handed
over, and one that executes at or after it is lost. The pad's path runs
through the input pad and the clear of the first synchronizer, and the
sampling flop sits at the end of the ``brd_clk`` tree. The table places that
flop's sampling aperture, measured with ``make reset-window`` from the
extracted final database of release 1.2.3 (run ``rel21``, commit 711b3bb;
run ``rel17t`` gave the same figures).
Each figure is the time by which the fall at the pad of ``brd_rst_n`` comes
before the ``brd_clk`` edge at its pad. A fall after the edge is first
sampled at the next edge.

======  =====================  =====================  =====================
Corner  Sampled at that edge   At that edge or next   At the next edge
======  =====================  =====================  =====================
Slow    1.961 ns or more       1.185 to 1.961 ns      less than 1.185 ns
Fast    1.062 ns or more       0.578 to 1.062 ns      less than 0.578 ns
======  =====================  =====================  =====================

The interface description's 2.5 ns bound covers the aperture at both corners
with 0.54 ns to spare. The path is an asynchronous input, so sign-off bounds
it only by a maximum delay and these figures are not part of sign-off.

Accuracy of the estimate
------------------------

A port tap of 1,024 stands for a path of unit gain. The port carries
``s[n] / 8`` rounded towards minus infinity and saturated to 12 bits, plus the
extrapolation of later quarter points, so its step is 1/1,024 of a unit tap
and its range +/-2. Every run of the top-level testbench compares every tap
bit for bit with the reference model's arithmetic, so the model's figures
hold for the chip. The model test measured them (reference model document,
section Model test, commit c50a61b) over 16 test frames on four branches,
each with its own static channel of four paths within 64 samples and 16 LSB
rms of noise, with ``thr_mult`` 32 and ``alpha`` 2. The error is the energy
of the estimate less the channel over all 256 taps, relative to the channel
energy.

==========================================  ===================  ====================
Estimate                                    Silent body          Full-scale body
==========================================  ===================  ====================
One frame, before the threshold             -32.2 dB             -2.0 dB
Settled, frames 8 to 15                     -45.3 dB             -17.6 dB
Settled, largest error of one tap           0.0012 of unit gain  0.0348 of unit gain
==========================================  ===================  ====================

After one frame the port carries the first estimate of each branch after the
threshold, unsmoothed and with a slope of zero, so its four quarter points are
equal. The table gives that estimate before the threshold. The estimate after
the threshold, which is what the port carries, was not measured. The
full-scale body costs so much because the stored tail carries the previous
frame's data into 64 of the 256 block samples.

The settled figures are those of the smoothed estimate ``s[n]``, which is
quarter point 0 before the port drops its three lowest bits. That rounding
adds up to one port step (1/1,024 of a unit tap) on each component, about as
much as the largest settled tap error with a silent body. Its effect on the
figures was not measured, nor was the error of the extrapolated quarter points
1 to 3 on a changing channel. Taps beyond 64 samples alias into the block and
are not covered by these figures.

Errata of release 1.0
---------------------

Release 1.0 (commit ab5c123) has five faults in its reset and frame-mark
handling, which release 1.1 fixes. This section tells you how each one shows
on a board with release 1.0 silicon and how to avoid it there.

===============================  =======================================================  ================================================
Fault                            What the board sees                                      Workaround on release 1.0
===============================  =======================================================  ================================================
A board reset rewrites the       A few ``brd_clk`` cycles after ``brd_rst_n`` rises the   After every board reset, write CONFIG and then
core's configuration             ring hands its defaults (``body_len`` 3,780,             TRACKER before the core's next frame start.
                                 ``thr_mult`` 32, ``alpha`` 2) to the core, which         Always write both, because a TRACKER write alone
                                 applies them at its next frame start. With 2,048-sample  hands the ring's ``body_len`` over with it.
                                 frames every later mark looks misplaced, LOCK_LOSSES
                                 counts every frame and no response leaves.
A short core reset is missed by  A ``core_rst_n`` pulse shorter than two ``brd_clk``      Hold ``core_rst_n`` low for at least two
the board side                   periods can reset the core unseen. The port stops        ``brd_clk`` periods (132.3 ns). After a reset
                                 inside a response with ``out_valid`` low, PADDED does    that may have been shorter, reset the core
                                 not count it, and the core runs with default values      again for that long.
                                 that CONFIG and TRACKER do not show.
An early frame mark corrupts a   A misplaced ``smp_frame`` less than about 7,174 core     Read LOCK_LOSSES once a frame, and discard every
branch                           cycles after a header end lets the new header or tail    response that leaves in the two frames after it
                                 overwrite a running branch's words. A wrong estimate of  has risen.
                                 that branch leaves in a later frame, and only the
                                 LOCK_LOSSES count of the mark shows it.
A board reset during a           ``brd_rst_n`` in the few core cycles in which the core   Do not assert ``brd_rst_n`` while STATUS[2]
hand-over zeroes the command     takes a hand-over gives the core a command with data 0.  reads 1. After a board reset, write CONFIG and
                                 A configuration with ``body_len`` 0 loses lock every     TRACKER again and check that TABLE_CONTROL
                                 frame, and a lost table word leaves the table invalid    reads state 3.
                                 after the commit.
A held port never pads after a   With ``out_ready`` low through a core reset and raised   Raise ``out_ready`` at least three ``brd_clk``
core reset                       only after it, the response in flight stays open with    cycles before you release ``core_rst_n``, or
                                 ``out_valid`` low, and nothing is padded or counted      reset the board side after the core reset.
                                 until a later tap 0, which needs a table reload.
===============================  =======================================================  ================================================

The first four were shown on release 1.0's RTL by the directed testbench
phases that the verification document lists, and the fifth by the output port
unit testbench.
