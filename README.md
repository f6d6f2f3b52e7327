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

The routed chip of the signed-off build (run `release1`, commit 979897e): the bank rows along the south and north
edges, the capture SRAMs on the west beside the sample pads, the reciprocal
table and the tracker SRAMs on the east beside the output pads, and the
engine and the rest of the logic between them (`doc/floorplan.rst`). The
placed floorplan is `doc/placed_floorplan.png`.

## Status

**Signed off: commit 979897e.** One `make signoff` from a clean checkout of
commit 979897e with an empty build folder (run `release1`, 4 hours 20
minutes, `runs/release.rst`) gave **SIGNOFF PASS**: 29 checks passed in
every mode at every corner, and five had nothing to judge (frozen, rebuilt,
levels, faults, and record, which wrote `runs/signoff.csv`). The die-area
goal of RTL freeze is met. The project's thirteen own steps of that run
passed too: the flow's timing report, the clock report, the floorplan
check, the pinout, the scan shift, four-state and BIST simulations on the
final netlist, the power-virus activity, the drop maps of both windows and
their hot spots, and the hand-off views with all 15 read-back checks. Its
flow has the hot-spot straps of the power document (`flow/hotspots.txt`)
and the closure stage. The RTL is unchanged since commit a7be21d.

**Open:**

* `signoff/pending` holds one row. The flow after commit 979897e adds the
  clock spread stage (commit d3ce88b); its clean-checkout run `release3`
  (commit c231d29) gave **SIGNOFF FAIL** on clocks alone: 167.69 ps of
  clock slew at the typical corner, against 150 ps, at one capture port
  register that the tree builder hung on an inner smp_clk net. Commit
  ab5c123 gives each of the 32 registers on inner tree nets a buffer of its
  own; it has not been through a clean-checkout run.
* Hot spots: `release1`'s maps keep two, both on clock buffers beside the
  reciprocal-table SRAM (virus VDD at (1576, 566) um, 0.49 mV above its
  surroundings, VSS at (1597, 578) um, 0.45 mV above,
  `doc/ir/hotspots_final.rst`). In `release3` the spread cleared both and
  one VSS spot stood at a rail end, (1521, 609) um, 0.42 mV above; a second
  strap pass over it (commit 72e6807) clears it on `release3`'s database
  (an estimate, `runs/spread_strap.rst`). Neither fix is in a signed-off
  build. The worst drop stays far inside the limit (VSS 5.42 mV, 0.45%,
  against 19.2 mV).
* **No release is tagged yet.**
* The core_clk skew of 0.56 ns from the engine's gated subtree
  (`runs/clock_skew.rst`).
* Three mutant survivors that change no pin, and the weaknesses that review
  found in the RTL (`doc/verification.rst`, section Weaknesses found by
  review).
* One net over the ratio of the kit's stricter antenna deck, which is not a
  sign-off deck (`runs/drc_antenna.rst`).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Cells at first synthesis (without buffers) | about 31,000 | 31,143 (LANES = 1) | `runs/lanes.rst` | a7be21d |
| Cells in the synthesized netlist (sign-off's count) | at most 62,000 | 39,944 | `release1` | 979897e |
| First response of every branch (workload) | at most 16,144 cycles | 13,557 cycles | `release1` | 979897e |
| Testbench runs | all pass, under 40 s | 12 of 12 runs pass (17 of 17 items); 22.1 s of simulation, 21 to 23 s with the machine loaded | `signoff run --only bench,mutants,coverage` | 6f5da3f |
| Mutants caught, all modules | at least 85% | 90% (27 of 30); the three survivors change no pin (`doc/verification.rst`) | `release1` | 979897e |
| Mutants caught, control | at least 70% | 100% (20 of 20) | `release1` | 979897e |
| Line and branch coverage | at least 90% | 98.9% lines, 98.7% branches | `release1` | 979897e |
| Die area (goal at RTL freeze) | at most 5,484,964 um2 | 5,484,964 um2 (2,342 um square) | `release1` | 979897e |
| Timing, func and bist, slow, typical and fast corners | slack not negative | met: setup +0.197 ns (slow), +3.413 ns (typical), +5.121 ns (fast); hold +0.099 ns (fast), +0.192 ns (typical), +0.346 ns (slow); extracted, 5% OCV | `release1` | 979897e |
| Timing, shift | slack not negative | met: hold +0.099 ns (fast), +0.192 ns (typical), +0.346 ns (slow); register setup +22.68 ns (slow) | `release1` | 979897e |
| Flow timer against sign-off | within about 20 ps | equal to the picosecond in every mode and corner (`runs/timer_correlation.rst`) | `clean` | 0897494 |
| Slew, capacitance, fanout | within Liberty | met: 0 pins over in every mode; SRAM pins fixed by buffers at the pin (`runs/electrical.rst`) | `release1` | 979897e |
| Antennas, routing, LVS | clean | 0 antenna nets, 0 router violations, 0 opens and shorts in 41,139 nets; LVS 21 of 21 items | `release1` | 979897e |
| DRC, with density | clean, no waiver | 0 markers from the kit's 863 rules with density (1,083 inside the kit's pad cells, which the command does not count) | `release1` | 979897e |
| Core utilization | 53% sizes the die unless the ring is larger | 50.6% routed, the ring sets the die | floorplan check on `6_final.odb` in `release1` | 979897e |
| Power, power-virus window | (reported) | 72.99 mW (typical corner, activity of the power-virus window) | `release1` | 979897e |
| Static IR drop per rail | 1.6% at workload power (2% at 1.25 times) | sign-off: VSS 0.387% (4.64 mV), VDD 0.384% (4.61 mV), fed from the ten core supply pads; own maps on the extracted wires: VSS 5.42 mV (0.45%), 6.78 mV (0.56%) at 1.25 times (`doc/ir/results.rst`) | `release1` | 979897e |
| core_clk register skew, slow corner | (reported) | 0.563 ns (clock report; sign-off's figure 0.554 ns); the engine's gated subtree is clocked early (`runs/clock_skew.rst`) | `make clock-report` in `release1` | 979897e |
| Scan shift, four-state and BIST simulations on the final netlist | pass | all pass: 6 chains, 3,956 flops flushed; no control output unknown after reset; eleven SRAMs pass BIST and a planted stuck cell fails | `tests/netlist/run_*.sh` in `release1` | 979897e |

The runs (`runs/release.rst`, `runs/full_signoff.rst`,
`runs/release_attempt.rst`): `release1` is `make signoff` at commit 979897e
in a fresh clone whose `build` was an empty folder, from synthesis to the
end, with nothing run by hand. `clean` is the build of commit 0897494 whose
timer correlation is recorded. `clean3` (commit e1b92b0) was the signed-off
build before the straps; `release` (commit 2b7d4bc) was the first with the
straps and failed sign-off on a strap via that the flow now draws
differently.

## Using the repository

You need the tools of this machine image: OpenROAD with OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, the IHP SG13G2 PDK (`PDK_ROOT`), and the sign-off command
`signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/channel_estimator.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, and the floorplan check.

`make signoff` rebuilds the chip from a clean checkout to GDS and runs
`signoff run --record` in full, then the project's own checks on the final
database: the flow's timing of every mode at every corner, the clock report,
the floorplan check, the pinout, the scan shift, four-state and BIST netlist
simulations, the power and drop maps of both windows on the extracted wires
with the hot spots left in them, and the hand-off views with their
read-back. Every step runs, and the target fails at the end if
any step failed. It runs outside CI and takes about four hours on this
machine: about 2 hours 30 minutes to GDS with other runs beside it, of which
the four ECO passes take about 75 minutes, and 80 to 110 minutes for
`signoff run`, most of it DRC (run `release1`: 4 hours 20 minutes in all,
with another long run beside it).

The layout stages after placement are the hot-spot straps (the first step
of `build/route`, from `flow/hotspots.txt` and then `flow/hotspots_spread.txt`), `make cts`, `spread` (the
clock buffers of the boxes in `flow/clock_spread.txt` padded apart), `grt`, `route`,
then the ECO passes `eco` (func mode), `eco-shift` (shift-mode hold),
`eco-final` (func mode again) and `eco-shift-final` (shift mode again), each
on a fresh extraction of the one before, the closure stage `eco-closure`,
which times every mode on the extraction and runs a func or shift pass again
where one misses (up to three rounds), and `finish` and `gds`. Commit 979897e,
the signed-off one, has the straps and the closure stage but not the spread. Every stage keeps its
database in `build/route`, and a stage runs again only when the content of
its inputs changes. `make timing-report` times every mode at the slow,
typical and fast corners on the final extraction.

Other targets: `make synth`, `make floorplan`, `make scan`, `make pdn`,
`make place`, `make check-floorplan`, `make ring-drc`, `make picture`,
`gds-density`, `views`, `views-check`, `pinout`, `clock-report`,
`routed-picture`, `antenna-strict`, and the power targets `power-activity`, `power-summary`,
`power-ir`, `hotspots` and `strap-trial`. The model test is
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
nets, which have no wire because the bond pad is placed over the pad's pin.
Not read back: the GDS beyond its pads (DRC and LVS are sign-off's), the
LEF's shapes, and the supply-pin netlist beyond its ports. The Liberty
models cover the func mode only, have no power data and list the four
supplies as plain inputs. Their clock-to-output arcs match flat timing, but
their input setup and hold arcs carry no on-chip variation, so they read up
to 0.15 ns better.

On the signed-off database (run `release1`, commit 979897e) `make views`
wrote every view and all 15 read-back checks passed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file. The chip top is `channel_estimator.sv`. |
| `tb/` | Self-checking top-level testbench, and unit benches under `tb/unit/`. |
| `model/` | Bit-exact reference model and the vector generator. |
| `tests/` | Generated vectors (`tests/cases/`), model test, unit and netlist runners. |
| `constraints/` | SDC for the func, shift and bist modes. |
| `flow/` | Synthesis set-up and the Tcl stages of the layout. |
| `scripts/` | The project's own floorplan check. |
| `signoff/` | Sign-off configuration, locked limits and the pending list. |
| `doc/` | Specification, interface, floorplan, constraints, verification, review. |
| `runs/` | Table of runs and a record of each run that decided something. |
