# Channel estimator

A four-branch PN-header channel estimator for diversity terrestrial TV
receivers, in IHP SG13G2 at 120.96 MHz. It measures each branch's channel from
the 256-sample header that opens every frame, with a 256-point FFT, a multiply
by the reciprocal of the PN spectrum and an inverse FFT. It cleans the estimate
with a noise-floor threshold, smooths it against the previous frame and sends
four extrapolated responses of 256 complex taps per branch and frame to the
demodulator. The chip is one flat level, `channel_estimator`, with 84 pads,
eleven SRAMs and about 31,000 cells.

![Routed chip](doc/routed_chip.png)

The routed chip of release 1.2.5 (run `relD`, commit 13f731c; release 1.0's is
`doc/routed_chip_1_0.png`): the bank rows along the south and north
edges, the capture SRAMs on the west beside the sample pads, the reciprocal
table and the tracker SRAMs on the east beside the output pads, and the
engine and the rest of the logic between them (`doc/floorplan.rst`). The
placed floorplan is `doc/placed_floorplan.png`.

## Status

### Release 1.2.5

Release 1.2.5 is release 1.2.4 laid out once more for three faults that
sign-off does not report. The RTL is unchanged (commit 62bf401).

* **Antennas at the SRAM inputs: mended.** OpenROAD's antenna check and
  repair leave out each SRAM's own wire to its input gates (the LEF's
  `ANTENNAPARTIALMETALAREA`, up to a ratio of 72 of the kit's 200). The
  flow now reads each SRAM through a copy of its LEF
  (`flow/sram_antenna_lef.py`, written to `build/flow/lef`) whose input
  pins' gate areas are scaled by (200 - the pin's own ratio) / 200, so the
  router's repair after each detailed route covers every SRAM input with
  the SRAM's wire counted (`doc/floorplan.rst`, Antenna diodes). On run
  `relD`'s GDS the stricter deck lists 5 inputs over 200, all standard-cell
  gates at 200.2 to 200.5, and none over 220; run `relB` had two SRAM
  inputs at 239.7 and 230.7. `BLOCK_DIODES=blocks` (a diode beside every
  SRAM input, `flow/block_diodes.tcl`) stays in the flow, off by default;
  it was last built at commit aad659b (run `relA`), whose closure failed.
* **smp_clk register skew: mended.** The fit passes now also size a shared
  branch over the latest or earliest registers wherever that narrows the
  clock's register spread (`flow/balance.tcl`); sizing any one leaf of a
  branch whose leaves end together made its siblings later, and the old
  fit left smp_clk at 0.103 ns. Run `relD`: 0.082 ns.
* **Own drop maps: mended.** Each 10 um feed square across the 8.75 um ring
  feeds two grid nodes, at its two edges across the ring, so `ir.sh`'s count
  of one node a feed point failed. `flow/power/feed_check.py` now reads the
  sources of the network that the solver writes: each feed point must own a
  node inside its square, and no node may lie outside the squares. Both
  windows are solved again and judged for hot spots.

**Release 1.2.5 (run `relD`): SIGNOFF PASS, and all 14 own steps passed.**
Run `relD` is `make signoff NUM_CORES=4` in a fresh clone of commit 13f731c
with an empty build folder (02:23 to 05:10). It gave **SIGNOFF PASS** on
`signoff/channel_estimator_lp.toml`: 29 checks passed and five had nothing
to judge (frozen, rebuilt, levels, faults, and record, which wrote
`runs/signoff.csv`). `make antenna-strict`'s and `make tm2-space`'s commands
on its GDS pass (run record Release 1.2.5 layout runs). Later commits
change documents and run records only.

| Target | Release 1.2.4 (`relB`, 4527950) | Release 1.2.5 (`relD`, 13f731c) | Bound |
|---|---|---|---|
| Power-virus power (sign-off's `power_mw`) | 47.25 mW | 47.33 mW | at most 59.0 mW |
| Header-window power (own power summary) | 16.7 mW | 16.7 mW | at most 29.0 mW |
| core_clk register skew, slow corner (clock report) | 0.172 ns | 0.163 ns | at most 0.25 ns |
| smp_clk and brd_clk register skew, slow corner | 0.103 (missed), 0.058 ns | 0.082, 0.057 ns | at most 0.10 ns each |
| Hot spots (0.4 mV over their surroundings) | not run (own drop maps failed) | none | none |
| First response of every branch (workload) | 13,565 cycles | 13,565 cycles | at most 16,144 |
| Setup slack, worst mode and corner | +0.370 ns (func, slow) | +0.379 ns (func, slow) | 0 |
| Hold slack, worst mode and corner | +0.076 ns (shift, fast) | +0.070 ns (shift, fast) | 0 |
| Clock-pin slew (sign-off's figure) | 121.5 ps | 121.4 ps | at most 150 ps |
| Static IR drop (sign-off) | 0.26% (3.12 mV) | 0.26% (3.13 mV) | 1.6% |
| Own drop maps, worst rail, virus and header windows | 3.35 mV, header not solved | 3.37 mV, 1.68 mV | 1.6% (19.2 mV) |
| Mutants caught, all modules and control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26, 14 |
| Line and branch coverage | 98.96%, 97.75% | 98.96%, 97.75% | 90% |
| Cells in the synthesized netlist | 37,799 | 37,799 | at most 62,000 |
| TopMetal2 wide-line space (`make tm2-space`) | none | none | 5.0 um |
| Inputs over the antenna ratio (`make antenna-strict`) | 11 over 200, 2 over 220 | 5 over 200, none over 220 | none over 220 |
| Cell area (sign-off) | 604,268 um2 | 604,264 um2 | |
| Die area | 5,484,964 um2 | 5,484,964 um2 | 5,484,964 um2 |

No tag is set on release 1.2.5.

### Known issues

Faults against the kit's rules or the project's own targets that sign-off
does not report stand here, by their names, and not in `signoff/pending`.
None stands on release 1.2.5 (run `relD`): the SRAM antennas
(`channel_estimator_lp:antenna`), the core ring's `TM2.bR`,
`clock-report:smp_clk` and the own drop maps with their hot-spot check, all
open on release 1.2.4, are mended. Five standard-cell inputs stand at 200.2
to 200.5 in the stricter antenna deck, against 200, within the 220 that may
stand.

### Release 1.2.4

Release 1.2.4 is release 1.2.3 with its layout built again for two faults
that sign-off does not report. The RTL is unchanged (commit 62bf401).

* **Core ring, TopMetal2 space beside wide lines (the kit's rule TM2.bR):
  mended.** The VDD and VSS rings were 10 um wide and 2.5 um apart; TM2.bR
  wants 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more
  than 50 um. The rings are now 8.75 um wide and 5.0 um apart
  (`flow/pdn.tcl`). The new `make tm2-space` (`scripts/tm2_wide_space.py`)
  takes every pair of facing TopMetal2 edges in the GDS: on release
  1.2.3's GDS (run `base`, commit c48b29e) it reports the two places,
  (1171.20, 336.29) and (1171.20, 2003.53) um at 2.50 um, and fails.
  On run `relB`'s GDS (commit 4527950 with `BLOCK_DIODES=pads`, the
  release flow) it reports none. The kit's own deck for its TopMetal2 table
  reports neither, since its check is shielded.
* **Antennas at the SRAMs: open.** OpenROAD's antenna checker leaves out
  each SRAM's own wire to its input gates (up to a ratio of 72 of the kit's
  200, from the SRAM LEF), so nets at the SRAMs can stand over the ratio on
  the GDS while the router's check and sign-off pass them. `make
  antenna-strict` now lists each input over the ratio once
  (`scripts/antenna_summary.py`) and fails on one over 220, the most that
  may stand: on run `base` it lists 10 inputs over 200 and three over 220,
  239.7, 230.7 and 227.1, under `u_bank1`'s `A_BIST_ADDR[5]` and
  `A_ADDR[5]` and `u_capture_sram2`'s `A_ADDR[5]`. The new
  `flow/block_diodes.tcl` puts an antenna diode beside each input of the
  SRAMs and pads with `BLOCK_DIODES=blocks`; built so (run `relA`), the
  diodes on the BIST inputs cost the BIST pattern chain about 1.1 ns of
  setup in the ECO passes, and the layout did not close. The release flow
  keeps `BLOCK_DIODES=pads`, the output pads' diodes of release 1.2.3.
  On run `relB`'s GDS the stricter deck (33 minutes) lists 11 inputs over
  200 and two over 220, both under `u_bank1`'s pins, as on run `base`
  (open in release 1.2.4); `u_capture_sram2`'s `A_ADDR[5]` stands at 206.1.

**Release 1.2.4 (run `relB`): SIGNOFF PASS, with four own steps failed
and the SRAM antennas open.** Run `relB` is `make signoff NUM_CORES=4
BLOCK_DIODES=pads` on commit 4527950, whose flow is that of commit d8304db
(where `pads` is make's default), from global routing on (20:57 to 23:24),
with the placed and clock-tree databases of run `relA`'s first start
(commit 6225062, the same RTL, synthesis, floorplan, new ring, placement
and trees). It gave **SIGNOFF PASS** on `signoff/channel_estimator_lp.toml`:
29 checks passed and five had nothing to judge (frozen, rebuilt, levels,
faults, and record, which wrote `runs/signoff.csv`). Of the 14 own steps,
10 passed; failed were:

* the clock report: smp_clk's register skew is 0.103 ns at the slow corner,
  over its 0.10 ns target (core_clk 0.172 ns, brd_clk 0.058 ns);
* the own drop maps (`flow/power/ir.sh`): its check that each of the five
  feed points of a rail reaches one grid node found ten nodes a rail on the
  narrower ring, with the sign-off configuration's feed points, which lie
  where the 10 um rings' middles were (moving them changes sign-off's
  input, and was not done); a square of the new ring's 8.75 um width gave
  ten too. Sign-off's own `ir` check passed at 0.26% (3.12 mV);
* the hot-spot finder and the publishing of `doc/ir`, which read the drop
  maps. The files under `doc/ir` stayed those of run `rel21` in that
  release.

| Target | Release 1.2.3 (`rel21`, 711b3bb) | Release 1.2.4 (`relB`, 4527950) | Bound |
|---|---|---|---|
| Power-virus power (sign-off's `power_mw`) | 47.27 mW | 47.25 mW | at most 59.0 mW |
| Header-window power (own power summary) | 16.8 mW | 16.7 mW | at most 29.0 mW |
| core_clk register skew, slow corner (clock report) | 0.200 ns | 0.172 ns | at most 0.25 ns |
| smp_clk and brd_clk register skew, slow corner | 0.098, 0.065 ns | 0.103 (missed), 0.058 ns | at most 0.10 ns each |
| Hot spots (0.4 mV over their surroundings) | none | not run (own drop maps failed) | none |
| First response of every branch (workload) | 13,565 cycles | 13,565 cycles | at most 16,144 |
| Setup slack, worst mode and corner | +0.393 ns (slow) | +0.370 ns (func, slow) | 0 |
| Hold slack, worst mode and corner | +0.076 ns (shift, fast) | +0.076 ns (shift, fast) | 0 |
| Clock-pin slew (sign-off's figure) | 117.9 ps | 121.5 ps | at most 150 ps |
| Static IR drop (sign-off) | 0.25% (3.05 mV) | 0.26% (3.12 mV) | 1.6% |
| Mutants caught, all modules and control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26, 14 |
| Line and branch coverage | 98.96%, 97.75% | 98.96%, 97.75% | 90% |
| Cells in the synthesized netlist | 37,799 | 37,799 | at most 62,000 |
| TopMetal2 wide-line space (`make tm2-space`) | 2 places at 2.50 um (run `base`) | none | 5.0 um |
| SRAM inputs over the antenna ratio (`make antenna-strict`) | 3 over 220 (run `base`) | 2 over 220 | none over 220 |
| Die area | 5,484,964 um2 | 5,484,964 um2 | 5,484,964 um2 |

The release flow, `BLOCK_DIODES=pads`, places the same 31 output-pad
diodes as release 1.2.3 and no diode at the SRAMs; the run record's `relA`
figures, with a diode beside every SRAM input, do not apply to it. No tag
is set on release 1.2.4.

### Release 1.2.3

**Release 1.2.3: SIGNOFF PASS, and every own target met.** Release 1.2.3 is
release 1.2.2 with its layout built again; the RTL is unchanged (commit
62bf401). The flow changed in three places:

* The first clock pass takes the router's antenna diodes off each leaf that
  gave up a far register and routes the leaf again. In release 1.2.2 such a
  leaf kept ten diodes along its old wire, whose new wire still ran out to
  them (0.25 pF), and its two remaining clock pins were the slowest of the
  chip. The diodes' names are closed up afterwards, since the antenna repair
  crashes on a gap in them.
* A third clock pass with the first pass's targets runs after the timing
  passes and before the closure stage.
* The final DEF and netlist rule has a recipe, so that a build folder that
  holds an earlier GDS streams the GDS again before sign-off reads it.

The release build is run `rel21` (`runs/release_1_2_3.rst`): `make signoff
NUM_CORES=4` in a fresh clone of commit 711b3bb with an empty build folder,
from synthesis on (16:39 to 19:06). Its flow and RTL are those of commit
bfb2bf3; the commits after that change documents, the unit bench
`tb_ring_cut_shift` and the measuring target `make reset-window`. It gave
**SIGNOFF PASS** on `signoff/channel_estimator_lp.toml`: 29 checks passed
and five had nothing to judge (frozen, rebuilt, levels, faults, and record,
which wrote `runs/signoff.csv`). All 14 own steps passed, the clock report
with core_clk 0.200 ns, smp_clk 0.098 ns and brd_clk 0.065 ns, and the
hot-spot step with no spot in either window. The clean build `rel20` of
commit 9d58387 (16:25 to 18:53) and the earlier build `rel17t`, which began
from release16's routed database, gave the same figures, cell area and
picture. The clean build `rel18` (commit d98d9af, with a floor in the size
fit that bfb2bf3 takes back) gave SIGNOFF PASS with the clock report failing
smp_clk at 0.101 ns and brd_clk at 0.123 ns. The tag v1.2.3 is on commit
bfb2bf3. `make unit-tests` passed on commit 711b3bb (all seven steps).

| Target | Release 1.2 (`release12b`, ebb592e) | Release 1.2.2 (`release16`, f232b71) | Release 1.2.3 (`rel21`, 711b3bb) | Bound |
|---|---|---|---|---|
| Power-virus power (sign-off's `power_mw`) | 47.10 mW | 47.34 mW | 47.27 mW | at most 59.0 mW |
| Header-window power (own power summary) | 16.90 mW | 16.9 mW | 16.8 mW | at most 29.0 mW |
| core_clk register skew, slow corner (clock report) | 0.169 ns | 0.282 ns | 0.200 ns | at most 0.25 ns |
| smp_clk and brd_clk register skew, slow corner | 0.158, 0.139 ns | 0.073, 0.064 ns | 0.098, 0.065 ns | at most 0.10 ns each |
| Hot spots (0.4 mV over their surroundings) | 1, 0.75 mV | none | none | none |
| First response of every branch (workload) | 13,557 cycles | 13,565 cycles | 13,565 cycles | at most 16,144 |
| Setup slack, worst mode and corner | +0.239 ns | +0.407 ns (slow) | +0.393 ns (slow) | 0 |
| Hold slack, worst mode and corner | +0.100 ns | +0.076 ns (shift, fast) | +0.076 ns (shift, fast) | 0 |
| Clock-pin slew (sign-off's figure) | 140.3 ps | 145.3 ps | 117.9 ps | at most 150 ps |
| Static IR drop (sign-off) | 0.25% (3.03 mV) | 0.26% (3.06 mV) | 0.25% (3.05 mV) | 1.6% |
| Mutants caught, all modules and control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26, 14 |
| Line and branch coverage | 98.9%, 97.7% | 98.96%, 97.75% | 98.96%, 97.75% | 90% |
| Cells in the synthesized netlist | 37,721 | 37,799 | 37,799 | at most 62,000 |
| Die area | 5,484,964 um2 | 5,484,964 um2 | 5,484,964 um2 | 5,484,964 um2 |

A ring command that executes near the fall of `brd_rst_n` now has one rule
in the interface description and the integration notes: a write executed
before the fall is taken once, a command executing 2.5 ns or more after it
is lost, and one in between is taken once or lost (`make reset-window`
places the synchronizer's aperture 0.58 to 1.96 ns before the edge on
rel21). The late run of `tb_ring_cut_shift` follows that rule and the ring
pins' timing, and passes; the RTL is unchanged.

Open in release 1.2.3 (`tb/pending` lists nothing):

* Known weaknesses (`doc/verification.rst`, section Limits): the mutant
  score is at its bar, and its five survivors are caught only by unit
  benches and proofs (`tests/unit/run_survivors.py`, 6 of 6); the ring
  proofs hold for core_clk 2 to 9 times as fast as brd_clk; the board
  reset's path from its pad to the second synchronizer is not timed by
  sign-off, so the 2.5 ns window of a ring command at a board reset rests on
  `make reset-window` (integration notes, Board reset at the pins), and
  `tb_ring_cut_shift` puts only a few commands inside that window; the
  hand-off Liberty models carry no on-chip variation on their input arcs.

### Release 1.2.2

**Release 1.2.2: SIGNOFF PASS, with the core_clk skew target open.**
Release 1.2.2 is release 1.2.1 with one ring fault mended and its layout
built again with the flow fixed:

* A board reset whose pad fell while the host was shifting made the ring
  execute the half-shifted register at the next brd_clk edge and hand it to
  the core (a TRACKER write cut after 33 bits became a CONFIG write with
  estimation off). The ring now requests a write's hand-over two brd_clk
  edges after it executes, and the board reset, which reaches the ring at
  the second edge after the pad, clears it in between. A write that executed
  before the pad fell is still handed over and taken once. The new bench
  `tb_ring_cut_shift` cuts a read and a write after every bit count and
  fails 36 of 1,200 cuts on release 1.2.1's RTL. The hand-over now ends at
  most 10 brd_clk cycles after the executing edge (interface description).
* The first clock pass puts a far register's own leaf buffer beside the leaf
  buffer it branches from, leaves those leaves alone in later passes, and
  counts a leaf with the router's antenna diodes as a leaf. Two size-fit
  passes fit the smp_clk and brd_clk trees. The shift pass sizes up drivers
  over their slew or capacitance limit. Two more strap passes take the hot
  spots of run `release14` and of the trial build `t1`, and a strap may
  extend an earlier one at the same place.

One `make signoff NUM_CORES=4` from a clean clone of commit d07f36e with an
empty build folder, which took commit f232b71's `flow/eco.tcl` before any
stage that reads it (run `release16`, 2 hours 14 minutes,
`runs/release_1_2_2.rst`), gave **SIGNOFF PASS** on
`signoff/channel_estimator_lp.toml`: 29 checks passed and five had nothing
to judge (frozen, rebuilt, levels, faults, and record, which wrote
`runs/signoff.csv`). Of the 14 own steps, 13 passed and the clock report
failed on core_clk (below). The flow of this commit is that of f232b71;
later commits change documents, run records, tests, `make unit-tests` and
analysis scripts. The tag v1.2.2 is on commit f232b71. Runs `release15`
(SIGNOFF FAIL on a spare flop's clock slew) and `release16b` (a third clock
pass, SIGNOFF FAIL on one register's clock slew, kept as
`runs/clock_trim.patch` against commit c4bfbee) stay in the record.

| Target | Release 1.2 (`release12b`, ebb592e) | Release 1.2.1 (`release14`, 87da3c1) | Release 1.2.2 (`release16`, f232b71) | Bound |
|---|---|---|---|---|
| Power-virus power (sign-off's `power_mw`) | 47.10 mW | 47.92 mW | 47.34 mW | at most 59.0 mW |
| Header-window power (own power summary) | 16.90 mW | 16.9 mW | 16.9 mW | at most 29.0 mW |
| core_clk register skew, slow corner (clock report) | 0.169 ns | 1.041 ns | 0.282 ns (open) | at most 0.25 ns |
| smp_clk and brd_clk register skew, slow corner | 0.158, 0.139 ns | 0.190, 0.154 ns | 0.073, 0.064 ns | at most 0.10 ns each |
| Hot spots (0.4 mV over their surroundings) | 1, 0.75 mV | 13, up to 1.01 mV | none | none |
| First response of every branch (workload) | 13,557 cycles | 13,565 cycles | 13,565 cycles | at most 16,144 |
| Setup slack, worst mode and corner | +0.239 ns | +0.212 ns | +0.407 ns (slow) | 0 |
| Hold slack, worst mode and corner | +0.100 ns | +0.077 ns | +0.076 ns (shift, fast) | 0 |
| Clock-pin slew, typical corner | 140.3 ps | 126.6 ps | 145.3 ps | at most 150 ps |
| Static IR drop (sign-off) | 0.25% (3.03 mV) | 0.29% (3.46 mV) | 0.26% (3.06 mV) | 1.6% |
| Mutants caught, all modules and control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26, 14 |
| Line and branch coverage | 98.9%, 97.7% | 98.96%, 97.74% | 98.96%, 97.75% | 90% |
| Cells in the synthesized netlist | 37,721 | 37,729 | 37,799 | at most 62,000 |
| Die area | 5,484,964 um2 | 5,484,964 um2 | 5,484,964 um2 | 5,484,964 um2 |

Open in release 1.2.2 (`tb/pending`):

* core_clk skew reads 0.282 ns. The latest register, the spare flop
  `spare_1_10` on its own leaf 980 um from the buffer it branches from,
  sits behind a delay cell of the first clock pass, and the output FIFO's
  leaf is the earliest. A third clock pass with the same targets read
  0.196 ns but broke sign-off's clock slew on one register (`release16b`).
* `tb_ring_cut_shift` fails its late-synchronizer run (36 of 1,200 cuts):
  with the ring's reset one edge late whenever the pad falls, a cut at the
  first edge and a write executed 1 ns before the pad, which the top-level
  bench requires to be taken, look the same to the board side
  (`doc/verification.rst`, section Limits).
* Known weaknesses (`doc/verification.rst`, section Limits): the mutant
  score is at its bar, and its five survivors are caught only by unit
  benches and proofs (`tests/unit/run_survivors.py`, 6 of 6); the ring
  proofs hold for core_clk 2 to 9 times as fast as brd_clk; a write
  executing just before the board reset's pad can be lost if the second
  synchronizer sees the fall at the executing edge, a path that is not
  timed; the hand-off Liberty models carry no on-chip variation on their
  input arcs.

### Release 1.2.1

**Release 1.2.1: SIGNOFF PASS, with two own targets open.** Release 1.2.1 is
release 1.2 with four faults of its RTL mended, each found in release 1.2's
RTL and each with a unit test that fails on it:

* A board reset could drop the only hold-off on the block of a transform
  still waiting in the queue, so a new header overwrote it and later smoothed
  responses went wrong. The sequencer now reports the halves of queued
  transforms, and the block former keeps header samples out of them
  (`tb_header_holdoff`).
* A core reset just before the status copy after a board reset zeroed
  CONFIG and TRACKER and handed zeros to the core. The status bundle now has
  no reset and keeps its last copy until the board side has acknowledged the
  reset (`tb_ring_resets`, `config_after_resets`).
* STATUS read "locked" and the counters their old values for one board edge
  after STATUS[1] rose. The read-back masks the copies (`tb_ring_resets`,
  `status_at_core_reset`).
* A core reset cleared the output FIFO's read side between board edges under
  the port registers, and the same pattern reached the ring's registers.
  Every brd_clk register now takes a reset asserted on brd_clk edges, only
  `out_valid` falls with the pad, a core reset leaves the output FIFO alone
  and the port discards its words, the write pointer crosses in three stages,
  and the hand-over request is withdrawn on a board edge and never taken
  after a core reset (`tb_output_crossing`, proofs `ring_handover` and
  `ring_mirror`).

The interface description states the outcomes that changed at the pins: the
board side's registers take a board reset at the second brd_clk edge, the
first ring command after a board reset shifts from the sixth edge, and up to
three taps of the estimate can still leave after a core reset.

One `make signoff NUM_CORES=4` from a clean clone of commit 87da3c1 with an
empty build folder (run `release14`, 2 hours 3 minutes,
`runs/release_1_2_1.rst`) gave **SIGNOFF PASS** on
`signoff/channel_estimator_lp.toml`: 29 checks passed and five had nothing to
judge (frozen, rebuilt, levels, faults, and record, which wrote
`runs/signoff.csv`). Of the 14 own steps, 13 passed and the clock report
failed (below). The commits after it up to 8de1cfe change only documents,
run records and tests that the database does not read. The tag v1.2.1 is on commit 87da3c1. The
first build, run `release13` at commit e48f0d8, failed sign-off on two spare
tie nets that the extractor left in pieces and on two spare flops' clock
slew; the flow was fixed for both (`runs/release_1_2_1.rst`).

| Target | Release 1.2 (`release12b`, ebb592e) | Release 1.2.1 (`release14`, 87da3c1) | Bound |
|---|---|---|---|
| Power-virus power (sign-off's `power_mw`) | 47.10 mW | 47.92 mW | at most 59.0 mW |
| Header-window power (own power summary) | 16.90 mW | 16.9 mW | at most 29.0 mW |
| core_clk register skew, slow corner (clock report) | 0.169 ns | 1.041 ns (open) | at most 0.25 ns |
| smp_clk and brd_clk register skew, slow corner | 0.158, 0.139 ns | 0.190, 0.154 ns (open) | at most 0.10 ns each |
| First response of every branch (workload) | 13,557 cycles | 13,565 cycles | at most 16,144 |
| Setup slack, worst mode and corner | +0.239 ns | +0.212 ns (func and bist, slow) | 0 |
| Hold slack, worst mode and corner | +0.100 ns | +0.077 ns (fast) | 0 |
| Clock-pin slew, typical corner | 140.3 ps | 126.6 ps | at most 150 ps |
| Static IR drop (sign-off) | 0.25% (3.03 mV) | 0.29% (3.46 mV) | 1.6% |
| Mutants caught, all modules and control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26, 14 |
| Line and branch coverage | 98.9%, 97.7% | 98.96%, 97.74% | 90% |
| Cells in the synthesized netlist | 37,721 | 37,729 | at most 62,000 |
| Die area | 5,484,964 um2 | 5,484,964 um2 | 5,484,964 um2 |

Open in release 1.2.1 (`tb/pending`):

* The clock report's skew targets. core_clk reads 1.041 ns: six registers
  (three spare flops and the read registers of bank 0 and capture SRAMs 0
  and 2) arrive at 3.27 to 3.67 ns against a mean of 2.69 ns, because the
  first clock pass hung the registers far from their leaf on sibling leaves
  of the leaf's input net, which a small balance buffer drives over up to
  600 um. Run `release13`, without that step, read 0.199 ns but failed
  sign-off's clock slew on two of those spare flops. smp_clk and brd_clk read
  0.190 and 0.154 ns; a size-only pass tried on `release13`'s database
  brought them to 0.118 and 0.100 ns, and is not in the flow
  (`runs/clock_fit.patch`). Sign-off's clock check and every slack pass.
* Hot spots: 13 spots stand 0.4 mV or more above their surroundings, the
  largest 1.01 mV at (821, 1542) um on VDD, all beside clock buffers and
  most at rail ends (`doc/ir/hotspots_final.rst`). The third strap pass
  takes its list from run `t2`, whose spots this layout no longer has. The
  worst drop is 3.74 mV against the 19.2 mV limit.
* Known weaknesses (`doc/verification.rst`, section Limits): the mutant
  score is at its bar (26 of 30), and its five survivors are caught only by
  unit benches and proofs (`tests/unit/run_survivors.py`, 6 of 6 with
  `discard_head`); the ring proofs hold for core_clk 2 to 9 times as fast
  as brd_clk, and at 10 times two core resets in a row can let the core
  reload the status bundle early (the chip runs at 8); after a core reset
  the port discards FIFO words until the FIFO is empty, so a response that
  the core started during that time would be lost uncounted, which cannot
  happen because the table is invalid after a core reset; the hand-off
  Liberty models carry no on-chip variation on their input arcs.

### Release 1.2

Release 1.2's RTL has the four faults above. Its figures stay here as the
record of that build.

**Release 1.2: SIGNOFF PASS, with two own targets open.** One `make signoff
NUM_CORES=4` from a clean checkout of commit ebb592e with an empty build
folder (run `release12b`, 1 hour 55 minutes in all, `runs/release_1_2.rst`) built release
1.1's function again from RTL to GDS, with 27 new clock gates and balanced
clock trees, on release 1.0's die, pad ring, pinout, macro places and power
grid. It gave **SIGNOFF PASS** on `signoff/channel_estimator_lp.toml`: 29
checks passed and five had nothing to judge (frozen, rebuilt, levels,
faults, and record, which wrote `runs/signoff.csv`). The power goal of at
most 59.0 mW is met at 47.10 mW, and the header window's target of
29.0 mW at 16.90 mW. Of the 14 own steps, the clock report fails on the smp_clk and brd_clk
skew targets (below), and the other 13 pass: the timing of every mode at
three corners, the floorplan check, the pinout, the scan shift (six chains,
4,006 flops), four-state and BIST on the final netlist, the activity, the
power summary of both windows, the drop maps (worst 3.33 mV, VSS,
power-virus window) with their hot spots, and the hand-off views with all
15 read-back checks. The core_clk skew target is met at 0.169 ns. `tb/pending` lists what is open, so
the release is not complete. The commits after it up to 81cf144 change
only documents, run records and the pending list. The tag v1.2 is on commit ebb592e. The first build of release 1.2,
run `release12` at commit 89d058b (SIGNOFF PASS at 52.21 mW, with a core_clk
skew of 1.081 ns), stays in the record for comparison.

| Target (run `release12b`, commit ebb592e) | Release 1.1 | First build (`release12`, 89d058b) | Release 1.2 | Bound |
|---|---|---|---|---|
| Power-virus power (sign-off's `power_mw`) | 73.75 mW | 52.21 mW | 47.10 mW | at most 59.0 mW |
| Header-window power (own power summary) | 42.30 mW | 19.00 mW | 16.90 mW | at most 29.0 mW |
| core_clk register skew, slow corner (clock report) | 0.442 ns | 1.081 ns | 0.169 ns (sign-off's figure 0.159 ns) | at most 0.25 ns |
| smp_clk and brd_clk register skew, slow corner | 0.149, 0.387 ns | 0.123, 0.143 ns | 0.158, 0.139 ns | at most 0.10 ns each (open) |
| Registers on an inner clock-tree net | 32, each with its own buffer | 8 SRAM clock pins | none (46 registers and 5 SRAMs given a buffer of their own by the tree stage) | none |
| First response of every branch (workload) | 13,557 cycles | 13,557 cycles | 13,557 cycles | at most 16,144 |
| Setup slack, worst mode and corner | +0.081 ns | +0.083 ns | +0.239 ns (func and bist, slow) | 0 |
| Hold slack, worst mode and corner | +0.099 ns | +0.101 ns | +0.100 ns (fast) | 0 |
| Clock-pin slew, typical corner | (not recorded) | 121.4 ps | 140.3 ps | at most 150 ps |
| Static IR drop (sign-off) | 0.39% | 0.29% (3.54 mV) | 0.25% (3.03 mV) | 1.6% |
| Mutants caught, all modules and control | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26, 14 |
| Line and branch coverage | 98.9%, 98.8% | 98.9%, 97.7% | 98.9%, 97.7% | 90% |
| Cells in the synthesized netlist | 40,476 | 37,721 | 37,721 | at most 62,000 |
| Die area | 5,484,964 um2 | 5,484,964 um2 | 5,484,964 um2 | 5,484,964 um2 |

Where the power went, by lever, against release 1.1's final database
(`doc/ir/baseline_1_1.rst` and `doc/ir/activity.rst`, both from the project's
own power summary at the typical corner; the specification's power budget
gives the expected figures):

| Lever | Groups | Budget, virus / header (mW) | Measured, virus / header (mW) |
|---|---|---|---|
| Gate, memory BIST controller | `u_bist` | 2.90 / 2.88 | 2.65 / 2.87 |
| Gate, tap tracker | `u_tracker` | 2.31 / 2.81 | 2.25 / 2.81 |
| Gates, sequencer | `u_sequencer` | 0.95 / 0.98 | 0.83 / 0.86 |
| Gates, register ring | `u_ring` | 0.70 / 0.70 | 0.78 / 0.78 |
| Gates, capture control | `u_capture_control` | 0.52 / 0.51 | 0.45 / 0.45 |
| Gates, SRAM wrappers' read registers | the eleven wrappers | 1.87 / 2.49 | 2.36 / 2.46 |
| Cyclic-block former, output FIFO and engine groups | not gated | 2.79 / 1.75 | 0.02 / 0.01 |
| Clock trees (stopped subtrees and trimmed leaves, net of the balance cells) | every tree row | 19.42 / 16.12 | 17.42 / 15.28 (first build 12.44 / 13.14) |
| Total | | 31.46 / 28.24 | 26.90 / 25.40 (74.00 to 47.10, 42.30 to 16.90) |

The clock trees before and after, from the clock report at the slow corner
with the trees' power at full clock activity: release 1.1's core_clk tree
had 1,041 cells for about 2,620 registers, 306 dummy loads and 32 registers
with a buffer of their own, at 0.442 ns of skew. The first build's had
1,040 cells with 25 gated subtrees, 306 dummy loads and all 470 named leaf
buffers `sg13g2_buf_16`, drew 15.63 mW, and spread its registers over
1.081 ns, because the tree builder hangs each gate on the tree above like a
register and its subtree then arrives late by its own depth. Release 1.2's
has 1,395 cells: the builder's tree with each gate moved beside its
subtree's root, 347 delay cells and buffers of the balance step (294
`sg13g2_buf_2` and 53 delay gates; 219 added at the tree stage and 128 in
the two clock passes on the routed database), and of the 470 named leaves
411 trimmed to `sg13g2_buf_2`, 4 to `sg13g2_buf_4` and 36 to
`sg13g2_buf_8`. It draws 10.31 mW and spreads its registers over 0.169 ns
(`doc/floorplan.rst`, section Clock trees; the specification, section Tree
plan; `runs/release_1_2.rst`, section t1 to t3).

Open in release 1.2 (`tb/pending`):

* The smp_clk and brd_clk register skew targets: 0.158 and 0.139 ns
  against 0.10 ns each (the core_clk target is met at 0.169 ns). Their last
  gaps are narrower than the smallest delay step of the balance, an
  `sg13g2_buf_2` at about 0.14 ns at the slow corner, and sizing their
  leaves by one step in the second clock pass did not narrow them. Three
  approaches missed them: release 1.0's tree stage (run `release12`, 0.123
  and 0.143 ns), the trees built for power (trial `cts_t11`, 0.171 and
  0.130 ns) and the balanced trees (run `t3`, 0.154 and 0.118 ns, and
  `release12b`). The best figures are 0.123 ns for smp_clk and 0.118 ns for
  brd_clk. Sign-off's clocks check, which holds the port registers to the
  mean, passes.
* Hot spots: the third strap pass cleared the four power-virus spots of
  run `t2`, and one spot stands in `release12b`'s maps at (813, 1534) um on
  VDD, 0.75 mV above its surroundings, at a rail end beside 9 clock-tree
  cells, in both windows (`doc/ir/hotspots_final.rst`; run `release12` had
  seven). It stood in `release12`'s maps but not in `t2`'s, from which the
  pass takes its list. The worst drop is 3.33 mV against the 19.2 mV limit.
* Known weaknesses: the mutant score is at its bar (26 of 30); the survivors
  of the tracker gate's test pin, `core_in_reset_brd` and `mirror_fresh_q`
  are caught only by unit benches and proofs, not by the top-level bench,
  and the ring's proof holds only while core_clk runs without a pause at
  least twice as fast as brd_clk (`doc/verification.rst`). The clock-pin
  slew at the typical corner, 140.3 ps, is 9.7 ps inside sign-off's limit,
  since the trimmed leaves are checked on placement parasitics at the tree
  stage and only the worst ones are sized back in the clock passes. The
  clock passes time the nets that their cells change on placement
  estimates within the same session, so each pass runs one round and the
  next pass reads the extraction.

### Release 1.1

This section and the next are the record of releases 1.0 and 1.1. The files
they name that this commit no longer holds (`eco/`, `flow/functional_eco/`,
`signoff/pending`) are in commits 6308378 and ab5c123.

**Release v1.1: signed off, tag v1.1.** One `make signoff` from a clean
checkout of commit 14d2252 with an empty build folder (run `release11`,
2 hours 12 minutes, `runs/release.rst`) rebuilt release 1.0's database, applied
the functional ECO and gave **SIGNOFF PASS** on
`signoff/channel_estimator_eco.toml`: 30 checks passed, among them `frozen`,
`equiv`, `rtl`, `parasitics`, `slack`, `clocks`, `ir`, `drc`, `lvs` and
`goals`, and four had nothing to judge (rebuilt, levels, faults, and record,
which wrote figures equal to those in `runs/signoff.csv`). All 13 own steps
of that run passed too. `signoff/pending` holds no row. Later commits change
only documents, run records and tests that the database does not depend on.

Release 1.1 fixes five faults of release 1.0 in its reset and frame-mark
handling, as a functional ECO on release 1.0's final database. The RTL and
bench changes are the patch `eco/release_1_1.patch`, which make applies to a
copy under `build/eco`. Release 1.0's RTL, bench, constraints and flow
scripts are unchanged, and `make signoff-1.0` still rebuilds and signs off
release 1.0. Of its check scripts, only the views' read-back changed: it
counts a driver whose net holds nothing else as an output without a load.

| Fault of release 1.0 | Fix in release 1.1 | Bench phase that fails on 1.0 and passes on 1.1 |
|---|---|---|
| A board reset hands the ring's default configuration to the core | The core keeps its configuration, and the ring reads it back through the status copy | `board_reset`, `keep_config` |
| A core reset shorter than two board periods can go unseen by the board side | A core reset request held until the board side acknowledges it | `core_reset`, `short_resets` |
| An early frame mark lets header or tail writes overwrite running work | Header writes and tails of a branch whose work still runs are held off, and its responses are dropped and counted | `body_mark`, `early_mark_boundary`, `early_mark_inside`, `early_marks_two` |
| A board reset during a hand-over gives the core a zero command | The hand-over is reset only by a core reset | `board_reset`, `handover`; `table_load`, `table_handover` |
| A port held off through a core reset never pads | The port remembers the reset until it pads | `core_reset`, `held_port` |

The core-reset run also requires the drop of a table start at the first
board edge after the release, which release 1.0's RTL already makes. The
integration notes give each fault's workaround on release 1.0 silicon
(section Errata of release 1.0), and the verification document gives each
phase's failing line on release 1.0.

On the patched sources, `signoff run signoff/channel_estimator_eco.toml
--only lock,design,bench,mutants,coverage` passes: all twelve runs in 32 s,
27 of 30 mutants caught over all modules and 19 of 20 in control logic (two
new survivors, argued in the verification document), and coverage above 90%.
The three survivors of release 1.0 are checked by
`tests/unit/run_survivors.py` on both releases: the unit benches catch the
`block_former` and `output_port` changes, and a k-induction proof
(`tests/formal/`) shows that the engine's pacing compare is true in every
reachable cycle, so its change alters no signal and no test can catch it.

The ECO flow (`make eco-gds`, `flow/functional_eco/`) synthesizes the patched
RTL, compares it with release 1.0's netlist (random values first, then a
proof by ABC for every input that they leave equal), copies the changed
cones into release 1.0's database, reusing only database nets that carry the
same source, or gates that ABC proves equal and that stand within 100 um of
the endpoint, sweeps the dead gates, places 48 groups of spare cells, routes
the patched nets and closes timing with every start cell locked
(`runs/functional_eco.rst`). The finish stage writes again, in an order that
the extractor joins, the paths of any net that the extractor's wire order
leaves in pieces, with the same shapes (one spare group's tie net).

ECO figures of run `release11` (equal to those of runs `eco21` and `eco22`,
`doc/eco_routed_chip.png`: new cells red, spares blue): 543 changed inputs;
1,849 cells added by the patch (39 registers, 4 clock leaf buffers) and 492
spare cells; 1,480 dead gates and one diode swept; 3,221 nets touched; 4,272
nets routed by the route stage with 0 router violations and 14 antenna
diodes; two closure passes (244 buffers, 15 cells resized, 3 hold buffers);
no start cell moved. The spares are listed with their places in
`build/eco/route/reports/5_1_spares.rpt` (48 groups on an 8 x 8 grid, the
specification's section Spare cells).

| Target (run `release11`, commit 14d2252) | Figure | Bound |
|---|---|---|
| Setup slack, worst mode and corner | +0.081 ns (func and bist, slow) | 0 |
| Hold slack, worst mode and corner | +0.099 ns (shift, fast) | 0 |
| Power-virus power | 73.75 mW | (measured) |
| Static IR drop (sign-off) | 0.39% (4.70 mV) | 1.6% |
| Static IR drop, own drop maps, power virus | 0.45% (5.45 mV, VSS) | 1.6% |
| Hot spots left | none on either rail in either window | |
| Die area | 5,484,964 um2 | 5,484,964 um2 |
| Cells added | 2,588 | 2,801 |
| Cells removed | 1,481 | 1,482 |
| Cells resized | 1 | 462 |
| Cells moved | 0 | 0 |
| Nets rerouted | 6,074 | 6,411 |

The own steps of `release11` on the ECO's final database: the flow's timing
of every mode at the slow, typical and fast corners (worst setup +0.081 ns,
worst hold +0.099 ns, no pin over its limits), the clock report, the
floorplan check (utilization 51.1%), the pinout (equal to `doc/pinout.csv`),
the scan shift (6 chains, 4,006 flops), four-state (no control output
unknown after reset), BIST (the eleven SRAMs pass and a stuck cell fails),
the power-virus activity, the drop maps and hot spots (`doc/ir/eco/`), and
the hand-off views with all 15 read-back checks.

Known weaknesses of release 1.1, none of which fails a check:

- The patch's sweep keeps delay cells, because its latch pattern
  (`sg13g2_dl`) also matches them. Two release 1.0 hold buffers
  (`hold17327`, `hold17584`) whose loads were swept, and the gate ahead of
  `hold17584`, stay in the layout with nothing to drive.
- `tb_capture_path` leaves release 1.1's new `block_former` inputs
  unconnected, so only the top-level bench covers the new header gating.
- The engine proof does not show that no entry of the last forward pass
  reaches a bank write at the start of the multiply pass
  (`doc/verification.rst`, section Limits).
- The brd_clk register skew at the slow corner is 0.387 ns, against 0.043 ns
  in release 1.0 (`runs/release.rst`, release11).

The ring chaining figures of release 1.0 are in the integration notes
(section Chaining chips on the ring): `ring_out` changes at most 8.043 ns
after the board edge at the slow corner, so a link leaves 17.96 ns of the
26 ns budget for the board run.

### Release 1.0

**Release v1.0: commit ab5c123, signed off.** One `make signoff` from a
clean checkout of commit ab5c123 with an empty build folder (run
`release5`, 2 hours 28 minutes, `runs/release.rst`) gave **SIGNOFF
PASS**: 29 checks passed in every mode at every corner, and five had
nothing to judge (frozen, rebuilt, levels, faults, and record, which wrote
`runs/signoff.csv`). The die-area goal of RTL freeze is met. The project's
thirteen own steps of that run passed too: the flow's timing report, the
clock report, the floorplan check, the pinout, the scan shift, four-state
and BIST simulations on the final netlist, the power-virus activity, the
drop maps of both windows with **no hot spot left on either rail**, and
the hand-off views with all 15 read-back checks. The tag v1.0 is on that
commit. Later commits leave release 1.0's RTL, bench, constraints and flow
scripts as they are, and add release 1.1's patch, flow and documents; of
the check scripts only the views' read-back changed (section Release 1.1). The
RTL is unchanged since commit a7be21d. `signoff/pending` holds no row of
`channel_estimator`.

The layout of the release has the hot-spot straps (17 spots), the clock
spread beside the reciprocal-table SRAM, a second strap pass over the one
spot that the spread left, and a buffer of its own for each register that
the tree builder left on an inner clock-tree net (`doc/power.rst`, sections
Hot spots to Strapping the spot that the spread leaves; `runs/release.rst`).

**Open** (none of them is a sign-off item):

* The core_clk register skew at the slow corner is 0.428 ns (sign-off's
  figure 0.422 ns), most of it the engine's gated subtree
  (`runs/clock_skew.rst`); it is reported, and within the budgets.
* Three mutant survivors that change no pin, and the weaknesses that review
  found in the RTL (`doc/verification.rst`, section Weaknesses found by
  review).
* The kit's stricter antenna deck, which is not a sign-off deck, shows six
  gates over the ratio of 200 on the release's GDS, all at 203.4 or less,
  within the 220 that may stand; on run `release3`'s GDS two stood over 220
  (`runs/drc_antenna.rst`). The findings move with the routing, and no
  antenna cell has been added for them.
* The drop maps, the spot finder and the trials of each hot-spot fix are
  the project's own (`flow/power/`); sign-off's `ir` check gives the drop
  of each rail (VSS 0.388%, VDD 0.386%) and passes it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Cells at first synthesis (without buffers) | about 31,000 | 31,143 (LANES = 1) | `runs/lanes.rst` | a7be21d |
| Cells in the synthesized netlist (sign-off's count) | at most 62,000 | 39,944 | `release5` | ab5c123 |
| First response of every branch (workload) | at most 16,144 cycles | 13,557 cycles | `release5` | ab5c123 |
| Testbench runs | all pass, under 40 s | 12 of 12 runs pass (17 of 17 items); 14.6 s of RTL simulation in sign-off's figures | `release5` | ab5c123 |
| Mutants caught, all modules | at least 85% | 90% (27 of 30); the three survivors change no pin (`doc/verification.rst`) | `release5` | ab5c123 |
| Mutants caught, control | at least 70% | 100% (20 of 20) | `release5` | ab5c123 |
| Line and branch coverage | at least 90% | 98.9% lines, 98.7% branches | `release5` | ab5c123 |
| Die area (goal at RTL freeze) | at most 5,484,964 um2 | 5,484,964 um2 (2,342 um square) | `release5` | ab5c123 |
| Timing, func and bist, slow, typical and fast corners | slack not negative | met: setup +0.084 ns (slow), +3.200 ns (typical), +4.925 ns (fast); hold +0.102 ns (fast), +0.196 ns (typical), +0.340 ns (slow); extracted, 5% OCV | `release5` | ab5c123 |
| Timing, shift | slack not negative | met: hold +0.102 ns (fast), +0.196 ns (typical), +0.340 ns (slow); setup +22.02 ns into registers and +19.675 ns to the output port `out_i[3]` (slow) | `release5` | ab5c123 |
| Clock slew at register clock pins, typical corner | at most 150 ps | 30.5 ps | `release5` | ab5c123 |
| Flow timer against sign-off | within about 20 ps | equal to the picosecond in every mode and corner (`runs/timer_correlation.rst`) | `clean` | 0897494 |
| Slew, capacitance, fanout | within Liberty | met: 0 pins over in every mode; SRAM pins fixed by buffers at the pin (`runs/electrical.rst`) | `release5` | ab5c123 |
| Antennas, routing, LVS | clean | 0 antenna nets, 0 router violations, 0 opens and shorts in 41,148 nets; LVS 21 of 21 items | `release5` | ab5c123 |
| DRC, with density | clean, no waiver | 0 markers from the kit's 863 rules with density (1,083 inside the kit's pad cells, which the command does not count) | `release5` | ab5c123 |
| Core utilization | 53% sizes the die unless the ring is larger | 50.6% routed, the ring sets the die | floorplan check on `6_final.odb` in `release5` | ab5c123 |
| Power, power-virus window | (reported) | 73.28 mW (typical corner, activity of the power-virus window) | `release5` | ab5c123 |
| Static IR drop per rail | 1.6% at workload power (2% at 1.25 times) | sign-off: VSS 0.388% (4.66 mV), VDD 0.386% (4.63 mV), fed from the ten core supply pads; own maps on the extracted wires: VSS 5.43 mV (0.45%), 6.79 mV (0.57%) at 1.25 times (`doc/ir/results.rst`) | `release5` | ab5c123 |
| IR hot spots (0.4 mV over their surroundings) | cleared | none on either rail in either window (`doc/ir/hotspots_final.rst`) | `release5` | ab5c123 |
| core_clk register skew, slow corner | (reported) | 0.428 ns (clock report; sign-off's figure 0.422 ns) (`runs/clock_skew.rst`) | `make clock-report` in `release5` | ab5c123 |
| Scan shift, four-state and BIST simulations on the final netlist | pass | all pass: 6 chains, 3,956 flops flushed; no control output unknown after reset; eleven SRAMs pass BIST and a planted stuck cell fails | `tests/netlist/run_*.sh` in `release5` | ab5c123 |

The runs (`runs/release.rst`): `release5` is `make signoff` at commit
ab5c123 in a fresh clone whose `build` was an empty folder, from synthesis
to the end, with nothing run by hand. `release1` (979897e) and `release4`
(72e6807) passed sign-off too, on the flow without the spread and without
the inner-net buffers respectively; `release3` (c231d29) failed it on the
clock slew of one register, which led to the buffers; `release2` was
stopped by a machine shutdown. `clean` is the build of commit 0897494 whose
timer correlation is recorded.

## Using the repository

You need the tools of this machine image: OpenROAD with OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, the IHP SG13G2 PDK (`PDK_ROOT`), and the sign-off command
`signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on release
1.2's configuration `signoff/channel_estimator_lp.toml`, the flow through
global placement (which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and the floorplan check. CI at this commit
no longer runs the benches of releases 1.0 and 1.1, whose RTL and benches
live in their own commits.

`make signoff` signs off release 1.2.5. It builds the chip from a clean
checkout to GDS, runs `signoff run --record` in full on
`signoff/channel_estimator_lp.toml`, and then the project's own checks on the
final database: the flow's timing of every mode at every corner, the clock
report against its targets, the floorplan check, the pinout (which must equal
`doc/pinout.csv`), the scan shift, four-state and BIST netlist simulations,
the power of both windows by group, the drop maps of both windows with the
hot spots left in them, and the hand-off views with their read-back. Every
step runs, and the target fails at the end if any step failed. Run
`relD` (release 1.2.5) took 2 hours 47 minutes in all at `NUM_CORES=4`
(107 minutes to GDS, about 40 for `signoff run`, 20 for the own steps), on a
machine that ran other work beside it. Earlier releases took two to four and a half hours on this machine,
so plan for that.

Releases 1.0 and 1.1 are rebuilt from their own commits. `make signoff-1.0`
and `make signoff-1.1` export commit ab5c123 or 6308378 into
`build/release-1.0` or `build/release-1.1` and run that commit's own `make
signoff` there, with its own configuration, flow, RTL and bench. Their
figures below and their rows in `runs/signoff.csv` are the record of those
releases. Note that their `lock` item compares the export with today's
locked files, which hold release 1.1's bench and release 1.2's limits, so
release 1.0's export fails that item on its bench. `make signoff-1.1 NUM_CORES=4` was run to its end on commit
e33e2d8 (08:34 to 10:47, beside other builds): the export rebuilt release
1.0's database and release 1.1's ECO, `signoff run` gave SIGNOFF PASS on
`channel_estimator_eco` (29 passed; `lock` not applicable there) at
73.75 mW, setup +0.081 ns and hold +0.099 ns, as recorded for run
`release11`, and every own step of that commit passed. `make signoff-1.0`
has not been run to its end; its export was read by `make -n signoff`. Inside an
export, the scripts that name their commit (`git describe`) find this
repository's commit, not the release's.

The flow reads each SRAM through a copy of its LEF in `build/flow/lef`
(`flow/sram_antenna_lef.py`) whose input pins' gate areas are scaled so that
OpenROAD's antenna check and repair count the SRAM's own wire to its gates;
the GDS, the views and their read-back use the kit's LEFs.
The layout stages after placement are the hot-spot straps (the first step
of `build/route`, five passes from `flow/hotspots.txt`,
`flow/hotspots_spread.txt`, `flow/hotspots_1_2.txt`, `flow/hotspots_1_2_1.txt`
and `flow/hotspots_1_2_2.txt`, the last also with its header-window spot),
`make cts` (the trees, with the balance step
of `flow/balance.tcl`), `spread` (the clock buffers of the boxes in
`flow/clock_spread.txt` padded apart), `grt` (with the antenna diodes of
`flow/block_diodes.tcl` before the router and after its repair), `route`, then the two clock
passes of `eco-clock`, which balance the trees again on the extracted wires
(the first also moves a register more than 300 um from its leaf to a nearer
leaf of its tree, or gives it a sibling leaf beside the leaf buffer, and
takes the router's antenna diodes off each leaf that gave one up), and
two passes that fit the smp_clk and brd_clk tree buffers by size, the ECO
passes `eco` (func mode), `eco-shift` (shift-mode hold, and the drivers of
pins over their slew or capacitance limit sized up), `eco-final` (func mode
again) and `eco-shift-final` (shift mode again), each on a fresh extraction
of the one before, a third clock pass with the first pass's targets
(`5_6_1_clock`), the closure stage `eco-closure`, which times every mode on the extraction and
runs a func or shift pass again where one misses (up to three rounds), and
`finish` (with
`flow/wire_order.py`, which writes the paths of any net that the extractor
would leave in pieces again in an order that it joins) and `gds`. The placement
stage adds the spare cells (`flow/spares.tcl`) before the chains are
stitched. Every stage keeps its
database in `build/route`, and a stage runs again only when the content of
its inputs changes. `make timing-report` times every mode at the slow,
typical and fast corners on the final extraction.

`make unit-tests` runs every unit bench, the lint, the gate cell check, the
late-gate copies, the mutant survivors and the cases of the drop maps' feed
check (about 40 minutes, outside CI).
The proofs under `tests/formal` run by the commands in
`tests/formal/README.rst`, and `tests/unit/measure_resets.py` measures the
reset figures of the interface description; neither is in CI or in `make
signoff`.
Other targets: `make synth`, `make floorplan`, `make scan`, `make pdn`,
`make place`, `make check-floorplan`, `make ring-drc`, `make picture`,
`gds-density`, `views`, `views-check`, `pinout`, `clock-report`,
`routed-picture`, `antenna-strict`, `tm2-space`, `ring-budget`, `reset-window`, and the power targets `power-activity`, `power-summary`,
`power-ir`, `hotspots`, `strap-trial` and `release-spot-list` (the list of
a later strap pass from a build's maps). The model test is
`python3 tests/model/test_model.py`, and the netlist simulations are
`tests/netlist/run_scan.sh`, `run_four_state.sh` and `run_bist.sh`.

### Hand-off views

`make views` writes the chip's views to `build/route/views` from the final
database: the GDS (with seal ring and fill), the abstract LEF, a Liberty
model for each of the slow, typical and fast corners, the netlist with and
without supply pins, SPEF at 1.12, 1.0 and 0.88 times the extracted
capacitance, and the SDC of the func, shift and bist modes. Each corner is
written in an OpenROAD session of its own. At its end, `make views-check`
reads every view back in a fresh session:

* the LEF's pins are checked against the ports of both netlists;
* each Liberty model's pins are checked against the ports, and the model is
  timed in a board wrapper with the func SDC;
* the netlist is timed with the kit's Liberty and each corner's SPEF in
  every mode, and must give the database's func slack;
* `doc/pinout.csv` is checked against the pads, bond pads and pin labels of
  the GDS.

The timing check fails on any driver without parasitics except the 66 pad
nets, which have no wire because the bond pad is placed over the pad's pin,
and outputs without a load.
Not read back: the GDS beyond its pads (DRC and LVS are sign-off's), the
LEF's shapes, and the supply-pin netlist beyond its ports. The Liberty
models cover the func mode only, have no power data and list the four
supplies as plain inputs. Their clock-to-output arcs match flat timing, but
their input setup and hold arcs carry no on-chip variation, so they read up
to 0.15 ns better.

On the released database (run `release5`, commit ab5c123) `make views`
wrote every view and all 15 read-back checks passed. Release 1.1's views go to `build/eco/route/views`, written by
`make signoff` with the func SDC of release 1.1 (release 1.0's followed by
`constraints/release_1_1.sdc`); in run `release11` all 15 read-back checks
passed on them.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file. The chip top is `channel_estimator.sv`. |
| `tb/` | Self-checking top-level testbench (locked, release 1.1's), the open-item list `tb/pending`, and unit benches under `tb/unit/`. |
| `model/` | Bit-exact reference model and the vector generator. |
| `tests/` | Generated vectors (`tests/cases/`), model test, unit and netlist runners. |
| `constraints/` | SDC for the func, shift and bist modes. |
| `flow/` | Synthesis set-up, the Tcl stages of the layout, and the power analysis under `flow/power/`. |
| `scripts/` | The project's own floorplan and clock checks and the views' read-back. |
| `signoff/` | Release 1.2's sign-off configuration and locked limits, and the configurations of releases 1.0 and 1.1 as their record. |
| `doc/` | Specification, interface, floorplan, constraints, verification, review. |
| `runs/` | Table of runs and a record of each run that decided something. |
