Clock insertion and skew
========================

``make clock-report`` reads each clock's arrival at every register and SRAM
clock pin, one corner a session, on the extracted final database. The
figures are insertion delay from the clock pad, pad included (ns).

======================  ======================  ==========================  ==========================
Clock and sinks         Corner                  Second build (f6b077a)      Clean-checkout build
                                                min / mean / max, skew      (0897494), same
======================  ======================  ==========================  ==========================
core_clk registers      slow                    1.867 / 2.293 / 2.526,      1.868 / 2.265 / 2.441,
                                                0.659                       0.573
core_clk SRAMs          slow                    2.349 / 2.415 / 2.495,      2.323 / 2.368 / 2.445,
                                                0.146                       0.122
smp_clk registers       slow                    0.867 / 1.055 / 1.148,      1.002 / 1.132 / 1.190,
                                                0.281                       0.188
brd_clk registers       slow                    0.830 / 0.981 / 1.003,      0.860 / 1.005 / 1.024,
                                                0.173                       0.164
core_clk registers      fast                    not recorded                0.831 / 1.027 / 1.129,
                                                                            0.298
======================  ======================  ==========================  ==========================

Sign-off's clock check passed on the clean-checkout build (27 of 27 items),
with a core_clk skew figure of 0.565 ns and a mean latency of 2.202 ns.

Where the skew comes from
-------------------------

Grouping the core_clk registers of the clean-checkout build by unit (slow
corner, the build's own extraction) shows one group apart from the rest:

======================  =======  ============================
Unit                    Sinks    min / mean / max (ns)
======================  =======  ============================
``u_engine``            844      1.907 / 2.054 / 2.454
every other unit        2,620    2.24 to 2.50, means 2.36 to 2.45
======================  =======  ============================

842 of the engine's 845 flops sit behind its clock gate (the pipeline
clock), counted by tracing each clock pin up to an ``lgcp`` cell, and the
tree builder builds the gate's subtree on its own and
balances it against the free branches only coarsely, so they are clocked
about 0.35 ns earlier than the rest. Neither the bank rows at the die's
edges nor the pad stands out: the banks' registers and SRAMs arrive within
0.1 ns of the mean of the other units.

The skew costs setup where an engine register captures: the worst func path
of the second build, inside the engine, launched at 2.059 ns and captured at
1.738 ns. The ECO's func passes closed it by sizing, and the clean-checkout
build met setup with +0.064 ns at the slow corner.

What was not done
-----------------

The tree was not changed in this pass. Balancing the gated subtree (a delay
after the clock gate, or building the gated nets with the rest by
``clock_tree_synthesis -clk_nets``) changes every stage after the tree, and
there was no time for a second build from the tree onwards. The skew stays
open for the next pass on the tree, with the figures above as the baseline.

Registers on inner tree nets
----------------------------

Run ``release3`` (commit c231d29) failed sign-off's clock slew limit at one
register, which the tree builder had hung on an inner smp_clk net (record
Release runs). Commit ab5c123 gives each of the 32 registers left on inner
tree nets a ``sg13g2_buf_8`` of its own at the tree stage. Those registers
had taken the clock one buffer level early, so the buffers also narrowed
the spread of arrivals. Clock report, slow corner, extracted final
databases of the clean-checkout runs:

======================  ==========================  ==========================
Clock and sinks         ``release4`` (72e6807),     ``release5`` (ab5c123),
                        without the buffers         with them
                        min / mean / max, skew      min / mean / max, skew
======================  ==========================  ==========================
core_clk registers      1.877 / 2.289 / 2.445,      1.976 / 2.251 / 2.403,
                        0.568                       0.428
core_clk SRAMs          2.348 / 2.386 / 2.445,      2.303 / 2.346 / 2.406,
                        0.097                       0.103
smp_clk registers       1.015 / 1.150 / 1.210,      1.106 / 1.173 / 1.248,
                        0.195                       0.141
brd_clk registers       0.912 / 1.054 / 1.076,      1.033 / 1.053 / 1.075,
                        0.164                       0.043
======================  ==========================  ==========================

Sign-off's figures: skew 0.559 and 0.422 ns, mean core_clk latency 2.227
and 2.189 ns, clock slew at register pins at most 115.7 and 30.5 ps at the
typical corner. The engine's gated subtree is still the early group; it
stays open as above.
