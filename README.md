# Jaconet-EQ

**Release: 1.2 (commit e46d2ac), signed off in both grades. Since then the
RTL has changed once (commit 7d10d8d, `stream_in`: `s_axis_tready` stays
low after a configuration packet until it has been applied), and both
grades have been laid out again from it and sign off again (SIGNOFF PASS in
both, every goal met, views and whole-die DRC clean). Releases 1.1
(64ad056) and 1.0 (68c24aa) stay buildable.**

Jaconet-EQ is the channel de-embedding and PAM4 equalizer of one input channel
of an oscilloscope acquisition ASIC. It filters records of 8-bit samples with a
complex response by overlap-save FFT convolution (256-point forward and inverse
radix-2^2 SDF transforms and a spectral multiply), equalizes them with an
eight-tap decision-feedback equalizer adapted by sign-data LMS, and returns
12-bit samples over AXI4-Stream. It is one flat ASAP7 block with nine SRAM
macros, built in two speed grades: 1.067 GHz (937 ps) and 1.2 GHz (833 ps).

![Final layout of the base grade (run 3 of the current layouts, repair stage at efc9d85), coloured by unit](runs/layout_base_efc9d85.png)

The current `g1200` layout is drawn in `runs/layout_g1200_efc9d85.png`, the release 1.2 layouts in `runs/layout_base_1_2.png` and `runs/layout_g1200.png`, and release 1.1's base layout in `runs/layout.png`.

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| yellow | `stream_in` | pink | `overlap_select` |
| orange | `record_control` | cyan | `dfe` |
| brown | `config_regs` | white | `stream_out` |
| red | `framer` | grey | hold, clock-tree and port buffers at the top level |
| blue | `fft_forward` | light grey | memories |
| purple | `spectral_mul` | gold | memory pin edges and ports |
| green | `fft_inverse` | dark brown | placement halos at the memories' pin edges |

## Status

The current design is the RTL of commit 7d10d8d with the flow of commit
93f55fd. Its layouts come from the runs in `runs/layout_stream_in.rst`:
both grades' stages up to detailed route were built from an empty build
at 868b067, and the timing repair on the routed layout ran again at
efc9d85 on those databases, after the flow's stamps had found every
earlier stage's inputs unchanged (commit 93f55fd changes only the repair
recipe's use of the route lock, not what it builds). A rebuild from an
empty build at 5d4717d (run 4) gave the same base layout, database for
database, and the same `g1200` databases up to detailed route. Both grades' layouts
sign off (SIGNOFF PASS with every goal and the project's own checks,
below). In `g1200` the repair's route of the changed nets stopped on
`DRT-1231` in all three sessions, each on a different untouched pin, and
the stage went on to route the whole die, clean; its second round, final
stage, sign-off, views and DRC then ran at 5d4717d, which changes no flow
input (the stamps matched).

Release 1.2 (commit e46d2ac) was signed off in both grades by its release
run (`runs/release_1_2.rst`), from an empty build at that commit without a
stop. Its RTL has the fault that 7d10d8d mends: a record offered right
after response writes sees `s_axis_tready` fall inside it and has 723
cycles of latency instead of 709.

The block comes in two speed grades on the same 213.84 x 106.92 um outline,
from the same RTL and the same synthesized netlist:

| Grade | Clock | Layout | Sign-off configuration | Views |
|---|---|---|---|---|
| Base | 1,067 MHz (937 ps) | variant `base`, `make signoff` | `signoff/jaconet_eq.toml` | `make views`, into `build/views` |
| `g1200` | 1,200 MHz (833 ps) | variant `g1200`, `make signoff-g1200` | `signoff/jaconet_eq_g1200.toml` | `make views-g1200`, into `build/views_g1200` |

Release 1.2 also repairs setup and hold once more on the routed layout,
timed on extracted parasitics (`runs/route_repair.rst`), and runs the
flow's own DRC deck on the whole die (`make drc`, `runs/drc_whole_die.rst`).

The RTL was frozen at commit 22234ba. The die is 213.84 x 106.92 um
(22,863.8 um2), sized at RTL freeze at 54% starting utilization with every
flop counted as a scan flop and the clock gates and taps included, and it
stays fixed. There is one level: the block is flat, so timing across a
hierarchy of layouts does not apply. The RTL has changed once since the
freeze:

| Commit | Unit | Change | Reason |
|---|---|---|---|
| 7d10d8d | `stream_in` | `s_axis_tready` stays low from a configuration packet's last accepted word until the input buffer is empty, that is until the packet's last command has been applied; one flop and its logic | A failing test: response writes at one word a cycle followed at once by a record saw `tready` fall inside the record when its first words came at one word a cycle (9 cycles for four such words, in a probe bench), and the record's latency was 723 cycles instead of 709 (711 after register writes), with `rate_exceeded` at 0. The vectors had offered such records only after a 64-cycle gap; they now offer them at once, and case `back_to_back` holds the failing sequences (9 of the 12 bench runs fail on the old RTL, none on the new) |

Figures of the current layouts (run 3 in `runs/layout_stream_in.rst`,
repair stage at efc9d85 on the detailed route of 868b067; `g1200`'s second
repair round, final stage and checks at 5d4717d), beside those of release
1.2's release run (e46d2ac, from an empty build):

| Figure | Target | `g1200`, current | Base, current | `g1200`, release 1.2 | Base, release 1.2 | Run |
|---|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed, `lock` 3 of 3, `goals` 9 of 9, `record` 18 of 18; `make signoff-g1200` 1,788 s with the stages before the second repair round reused) | SIGNOFF PASS (29 passed, `lock` 3 of 3, `goals` 12 of 12, `record` 19 of 19; `make signoff` 7,167 s with the stages before the repair reused) | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| Setup slack, `func`, SS / TT / FF | met; base at least +60 ps at SS | +18.9 / +149.7 / +207.9 ps at 833 ps | +69.7 / +211.3 / +267.5 ps at 937 ps | +27.5 / +147.9 / +199.2 ps | +78.5 / +188.9 / +245.2 ps | sign-off |
| Hold slack, both modes, SS / TT / FF | met, at least +10 ps at FF | +25.6 / +19.8 / +10.8 ps | +21.6 / +20.8 / +11.3 ps | +23.3 / +20.3 / +11.5 ps | +18.9 / +20.7 / +11.9 ps | sign-off |
| Hold cells | reported | 1,221, 74, 904 cells added after routing (second round: none) | 1,378, 73, 1,007 cells added after routing (second round: none) | 1,256, 40, 889 | 1,311, 79, 991 | flow log |
| Placed cells, utilization | reported; base at most 82,000 | 79,981, 54.9% | 80,165, 55.0% | 80,569, 55.1% | 80,692, 55.1% | sign-off |
| SLVT share | at most 32% | 0.21% (169 of 79,990) | 0.17% (139 of 80,174) | 0.22% | 0.22% | `scripts/check_slvt.py` |
| Power, workload at TT | reported; base cells below 36.8 mW | 115.2 mW, macros 75.2 (estimate), cells 40.0 | 102.3 mW, macros 66.8 (estimate), cells 35.5 | 114.8 mW, cells 39.7 | 102.1 mW, cells 35.3 | sign-off |
| Static IR drop, VDD / VSS | at most 3% | 1.59% / 1.29% | 1.41% / 1.15% | 1.59% / 1.38% | 1.41% / 1.15% | sign-off |
| Clock tree: latency, skew, port skew, slew | slew at most 60 ps, port skew at most 5% of the period | 259.8, 85.2, 39.0 (limit 41.65), 38.5 ps | 256.7, 85.3, 44.4 (limit 46.85), 29.3 ps | 250.4, 65.2, 27.3, 33.2 ps | 264.3, 80.1, 30.5, 28.6 ps | sign-off |
| Wire length | reported | 264,116 um | 265,082 um | 265,849 um | 265,666 um | sign-off |
| Latency, N = 256; record overhead | at most 848 cycles | 709; 693 cycles | 709; 693 | 709; 693 | 709; 693 | sign-off (bench) |
| Own checks | pass | passed (floorplan, SLVT, scan shift, reset, latency 387 and 1,357 cycles at 128 and 512) | passed (floorplan, SLVT, scan shift, reset, latency 387 and 1,357 cycles at 128 and 512) | passed | passed | `make signoff` recipe |
| Whole-die DRC, flow deck | no marker beyond stock rules | 0 outside stock rules, 219,854 stock markers in 15 rules, 66 of 66 windows, 2,432 s (`runs/drc_whole_die_efc9d85_g1200.txt`) | 0 outside stock rules, 219,827 stock markers in 15 rules, 66 of 66 windows, 3,021 s (`runs/drc_whole_die_efc9d85_base.txt`) | 0 outside stock rules | 0 outside stock rules | `make drc` |
| Hand-off views | VIEWS PASS | VIEWS PASS (384 s, `runs/views_check_efc9d85_g1200.txt`) | VIEWS PASS (531 s, `runs/views_check_efc9d85_base.txt`) | VIEWS PASS | VIEWS PASS | `make views` |

## Rebuilding the current layouts

Check out commit 93f55fd or later in a fresh clone and run `make signoff`
and `make signoff-g1200`, then `make views`, `make views-g1200` and `make
drc` (with `SIGNOFF_VARIANT=g1200` for the grade). Run 4 in
`runs/layout_stream_in.rst` rebuilt the base grade so from an empty build
at 5d4717d: SIGNOFF PASS in 7,139 s, every stage database up to the final
one with the same MD5 as run 3's, the GDS the same apart from its time
stamps, VIEWS PASS and whole-die DRC clean. For `g1200` the same rebuild
reached detailed route with databases equal to run 1's; its repair stage
and checks were not run from empty at that commit, so `g1200`'s layout
rests on run 1's stages and run 3's repair, as above.

## Rebuilding a release

Release 1.2: check out commit e46d2ac in a fresh clone and run `make
signoff`, `make signoff-g1200`, `make views`, `make views-g1200` and
`make drc` (with `SIGNOFF_VARIANT=g1200` for the grade). The two `make
signoff` commands can share the clone, since their routes take turns
through the route lock; in the release run each grade ran its commands
one after the other, so that at most two heavy steps ran at once (two
sign-off runs and two DRCs at once ran out of the machine's 47 GB in an
earlier run). The release run took 5 h 16 min on this machine. Releases 1.1
and 1.0 are rebuilt as below.

## Release 1.1

Commit 64ad056, signed off by its release run (`runs/release_1_1.rst`,
excerpts `runs/signoff_release_1_1_excerpt.txt` and
`runs/views_check_release_1_1.txt`): in a fresh clone with an empty
`build/` and HOME, `make signoff` (3,545 s), `make views` (322 s) and
`signoff run signoff/jaconet_eq.toml --release` (515 s) all exited 0 with
SIGNOFF PASS and VIEWS PASS. It has the base grade only. Check out that
commit in a fresh clone and run `make signoff` and `make views` to rebuild
it. Release 1.0 (commit 68c24aa, `runs/release_1_0.rst`) is rebuilt the same
way. It differs from release 1.1 in its flow settings (a 25 ps global hold
margin, memories clocked below their leaves) and its views.

## Hand-off views

`make views` (base) and `make views-g1200` write these views of the
grade's final layout and read them back. They are not committed:

| View | Contents |
|---|---|
| `jaconet_eq.gds` | Layout; the six memory types have no layout in the kit, so their nine instances are references that the chip's GDS merge supplies |
| `jaconet_eq.lef` | Abstract: outline, 346 signal pins on M5 (north stream pins in the fabric's order, south clock, reset and scan pins), 39 M9 straps each of `VDD` and `VSS` as the supply pins, obstructions over M1 to M7 with the M5 cover cut out 0.1 um round each signal pin (other nets' shapes inside a cut-out stay covered; the pin's own wire there is part of the pin), and on the M8 straps |
| `jaconet_eq.v` | Final netlist |
| `jaconet_eq_func.sdc`, `jaconet_eq_shift.sdc` | Constraints of modes `func` and `shift`, with the grade's period and budgets |
| `jaconet_eq.spef` | Parasitics; the kit has one set of extraction rules, so it serves the slow and fast corners |
| `jaconet_eq_slow.lib`, `jaconet_eq_fast.lib` | Timing models at SS and FF, mode `func`, each written with one corner loaded, with `VDD` and `VSS` as `pg_pin` supply pins |

`doc/integration.rst` is the chip team's guide: grades, placement, supply,
clock, timing, reset, packets, scan, latency and the estimates. Its layout
figures are those of the current layouts (run 3), for both grades where
they differ. The open items below hold for both grades.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | The specification (with floorplan, grid and clocking), the interface, the integration guide, the design review table |
| `rtl/` | SystemVerilog, one module per file; `twiddle_rom.sv` is generated by `scripts/gen_twiddle_rom.py` |
| `sim/macros/` | Behavioural models of the six macro types, with the kit's pins and read rule |
| `model/` | The bit-exact reference model, its checks and the vector generator |
| `tb/` | The block testbench that sign-off runs |
| `tests/` | Test inputs the project writes (`tests/cases/`, with the generated vectors), unit testbenches, the latency, reset, scan and formal benches |
| `flow/` | OpenROAD-flow-scripts settings by stage, Tcl hooks, Python floorplan scripts and the SDC of each mode |
| `signoff/` | The sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | The run table, a record of each run that decided something, report excerpts and the layout picture |
| `scripts/` | The project's own checks and generators, and the probes that read built databases (`probe_hold_repair.tcl`, `instance_report.py`, `hold_classes.tcl`) |

## Tools

The build needs the installed `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys and Python 3 with NumPy. Only
the ASAP7 kit of the flow is used.

## Test command

```
make test
```

This runs two parts side by side, each with its own log under `build/ci/`.
The RTL part regenerates the vectors and `design_g1200.json` and checks
that they equal the committed ones, runs the model's checks, runs `signoff
run signoff/jaconet_eq.toml --only lock,design,bench,coverage,mutants`, the
latency script at lengths 128 and 512 and the four-state reset check, and
then runs the flow of grade `g1200` through global placement. The other
part runs the base grade's flow through global placement. Each flow is held
to its constraints and floorplan (`signoff run --early` with the grade's
configuration, which includes `lock`, and `scripts/check_floorplan.py`).
`.ci/run` calls it. In a fresh clone of commit 855fbbd with an empty HOME,
before the second grade was added, it passed in 620 s with the default
thread counts. With the second grade, CI's own runs passed in 812 s on
commit e46d2ac and in 1,130 s on commit 5d4717d; those times were not
measured on this machine.

`make signoff` builds the layout of variant `base` from the committed files
to GDS at 8 threads, then runs the project's own checks of the final layout
and `signoff run signoff/jaconet_eq.toml` whole: floorplan, pins, macros and
utilization (`scripts/check_floorplan.py`), the SLVT share, the scan shift
through every chain (with a `scan_en` change that breaks the protocol, which
must fail), the four-state reset check and the latency at lengths 128 and
512. It fails if any step fails. `make signoff-g1200` does the same for
grade `g1200` with `signoff/jaconet_eq_g1200.toml`. The two can run side by
side in one checkout, since their detailed routes take turns through a lock
file (`build/flow/route.lock`); each route takes about 24 GB. `make views`
and `make views-g1200` then write the hand-off views of a grade's layout
and read them back (`scripts/check_views.py`). `make drc` (or `make drc
SIGNOFF_VARIANT=g1200`) runs the flow's KLayout deck on the whole GDS in
windows and fails on any marker outside the rules that sign-off counts as
stock.

Other targets and scripts:

| Command | What it does |
|---|---|
| `make -f Makefile.flow flow-grid` | Static drop of the floorplan's grid at the workload's power, against a 2% budget |
| `make -f Makefile.flow flow-views VIEWS_DIR=DIR` | Hand-off views: GDS, abstract LEF, netlist, SDC of each mode, SPEF, Liberty at SS and FF |
| `make -f Makefile.flow flow-views-check VIEWS_DIR=DIR` | Reads the views back: compares the timing models with the block, routes a wrapper to the abstract, times the shift mode |
| `scripts/scan_shift.sh DATABASE CHAINS` | Scan shift through every chain on a netlist from a database |
| `scripts/prove_status_ready.sh` | Formal proof that mutant 97 is equivalent |
| `make unit` | Unit testbenches |
| `make -f Makefile.flow FLOW_VARIANT=NAME flow-repair` | Timing repair on a variant's routed layout, with its own stage database (`5_3_repair.odb`) |
| `make grades` | Writes `design_g1200.json` from `design.json` and checks it against the committed file |

## Open items

Nothing below is waived.

| Item | State |
|---|---|
| Repair route and `DRT-1231` | The repair's route of the changed nets can stop at the start of its third pass on `DRT-1231` (a pin without access point) on a scan flop's `SI` or `SE` pin that the repair did not touch; the stage then routes again in a new session with the named pin's net removed too. In the release run of 1.2 the base grade needed three sessions and `g1200` two; in run 3 of the current layouts (`runs/layout_stream_in.rst`) the base grade's first round routed clean in one session (37.3 min) and `g1200`'s stopped in all three sessions, each on a different pin (`u_fft_inverse` stage 5 `taps_imag[10][4]` `SI` as in run 1, then `u_stream_out/m_axis_tdata[145]` `SE`, then `u_spectral_mul/real_real_high[5]` `D`), so the stage went on to the whole-die route (34.9 min, clean), after which `g1200` still met its goals (hold +10.8 ps at FF, 0.8 ps over the goal). Why the access point goes missing is not known; if three sessions fail, the whole-die route runs and moves every wire, which cost 2.5 ps of FF hold in trial 13 (`runs/route_repair.rst`) |
| Hold repair takes one buffer back | In the release 1.2 layouts the repair after routing inserted a buffer at the worst endpoint and took it out again, and then timed the driver's net on estimated parasitics, so that endpoint stayed the grade's worst hold at FF (base 11.9 ps, `g1200` 11.5 ps; margin 14 ps); `RSZ-0032` then reads fewer buffers than the database holds (`scripts/probe_hold_repair.tcl`, `runs/route_repair.rst`). The reason is not known. The repair stage's second round now extracts the routed result again and repairs once more wherever hold at either corner is under 10 ps; whether the take-back recurs in the current layouts was not probed |
| Repair stage's time | Each route of the repair visits the whole die: 37.3 min for the base grade's first round in run 3 and 26 to 30 min a session for `g1200`, whose three sessions stopped on `DRT-1231` before its whole-die route (34.9 min), so that `g1200`'s first round took about 3 h 6 min; the routes of both grades take turns through the route lock. A second round that changes nothing costs about 10 min (extraction, hand-on and the finish's extraction) and, since 93f55fd, no wait for the lock |
| Views of a pin with its own wire | The pin's own wire inside its cut-out is part of the pin, so such a pin has several polygons; OpenROAD warns (`DRT-6000`) and the views check accepts that warning in its wrapper route, which routed all 346 nets with 0 violations. Only OpenROAD's router was tried |
| Record figures | `runs/signoff.csv` holds both configurations' figures from the release 1.2 layouts (d8c4a06); the sign-off runs of the current layouts compared theirs with them (`record`): 19 of 19 in the base grade, the setup figure 8.8 ps under the recorded one and within its 18.7 ps; 18 of 18 in `g1200`, the setup figure 8.6 ps under the recorded one (+18.9 against +27.5 ps) and within its 16.7 ps. The current layouts' figures were not recorded with `--record` |
| CI time | CI passed in 1,130 s on commit 5d4717d and in 812 s on commit e46d2ac (its own reports); not measured on this machine |
| Mutant 97 | Proved equivalent by `scripts/prove_status_ready.sh`; sign-off still lists it as a survivor (control mutants 95%, limit 90%) in both grades |
| DRC coverage | The flow's deck ran on the whole GDS of release 1.1, of the `g1200` development build and of both grades' layouts in the release run of 1.2, with no marker outside the stock rules. The deck's `M2.S.1` misses spacing between two plain parallel wires (`runs/drc_whole_die.rst`); M1 and M3 use the same rule text and were not tested. Nothing inside the memories is checked |
| Port-register skew margin | Sign-off holds registers on port paths within 5% of the period of the mean clock arrival. In the current layouts the ungated register tree reaches some of them late; the repair stage swaps their leaf buffers to SLVT, which leaves the largest offset at 44.4 ps against 46.85 ps at SS in the base grade (2.4 ps to spare), and at 39.0 ps against 41.65 ps in `g1200` (2.6 ps to spare). A larger change (moving the registers to other buffers) met the limit by far but cost setup and hold (run 2 in `runs/layout_stream_in.rst`); the tree builder's own balance of the ungated tree against the gated ones is the cause and has not been changed |
| Comment in the macro placement | `flow/place_macros.tcl` says that macro corners snap to 0.432 um in x; the inverse transform's 64- and 128-point register files snap to the 0.054 um site grid against the east edge (x = 203.31 um), as the specification now says. The script was left unchanged so that its stage and the layouts stay as they are |
| Accuracy at N = 512 | The specification's peak figure at N = 512 (below 12 input LSB on records of up to 2^18 samples) is measured on 1,500 records (`runs/accuracy_long_records.txt`, largest 10.1), not a bound; the model's own check uses records of 32 N samples |
| Memory figures | The six memory types have typical-only, abstract views and no layout: their timing (derated 10%), power and the IR drop that rests on it are estimates |
| Shift mode in the repair stage | The stage times the flow's constraints (``scan_en`` free) and mode `func`; mode `shift` is judged by sign-off only |
| Hand-off views | M4 and M6 keep their whole cover over the pins, so a router reaches a pin on M5 from outside the edge only; the abstract has been routed with OpenROAD's router only; the views check looks 0.3 um round each pin and grows every shape by M5's 0.024 um spacing, also on clock nets, whose rule asks 0.048 um; `flow/pin_shapes.tcl` reads routing patches through OpenROAD's internal codes; the M5 cover leaves the first and last 2.16 um of the die's width uncovered and nothing checks it; each output has one clock-to-output value, the late one; there are no timing models of the shift mode |
| Lock in a fresh clone | Where a clone has no locked files beside it, `lock` has nothing to compare and reads N/A; in the release runs of 1.1 and 1.2 it passed (3 of 3 items) |
| Cell count | 76,813 synthesized cells from the RTL of 7d10d8d (sign-off's count; 77,462 before); 80,165 and 79,981 placed in the current base and `g1200` layouts (80,692 and 80,569 in release 1.2's), against the estimate of about 50,000 (ceiling 100,000); the complex multipliers (about 4,600 cells each) dominate |
