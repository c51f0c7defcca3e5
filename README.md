# Jaconet-EQ

**Release: 1.2 (commit e46d2ac). Both grades signed off in the release
run, made at that commit from an empty build: base (1,067 MHz) and
`g1200` (1,200 MHz) SIGNOFF PASS, also under `signoff run --release`,
VIEWS PASS, whole-die DRC clean, every target met. Releases 1.1 (64ad056)
and 1.0 (68c24aa) stay buildable.**

Jaconet-EQ is the channel de-embedding and PAM4 equalizer of one input channel
of an oscilloscope acquisition ASIC. It filters records of 8-bit samples with a
complex response by overlap-save FFT convolution (256-point forward and inverse
radix-2^2 SDF transforms and a spectral multiply), equalizes them with an
eight-tap decision-feedback equalizer adapted by sign-data LMS, and returns
12-bit samples over AXI4-Stream. It is one flat ASAP7 block with nine SRAM
macros, built in two speed grades: 1.067 GHz (937 ps) and 1.2 GHz (833 ps).

![Final layout of the base grade (release run of 1.2), coloured by unit](runs/layout_base_1_2.png)

The layout of grade `g1200` (release run of 1.2) is drawn in `runs/layout_g1200.png`, and release 1.1's base layout in `runs/layout.png`.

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

Release 1.2 is commit e46d2ac. Its release run (`runs/release_1_2.rst`)
was made at that commit in one fresh clone placed where `lock` finds the
locked files, with an empty `build/` and HOME, from 2026-12-24 23:12 to
2026-12-25 04:28 UTC without a stop: for each grade `make signoff` (or `make
signoff-g1200`), `make views`, `signoff run ... --release` and `make drc`.
Its layouts equal those of an earlier release run built at d8c4a06, whose
flow files are the same: every sign-off figure but the simulation's run
time, the views checks and the pictures are identical. The commits after
e46d2ac change records, documents and probe scripts only.

Both grades meet every target of release 1.2; nothing is pending.

The block comes in two speed grades on the same 213.84 x 106.92 um outline,
from the same RTL and the same synthesized netlist:

| Grade | Clock | Layout | Sign-off configuration | Views |
|---|---|---|---|---|
| Base | 1,067 MHz (937 ps) | variant `base`, `make signoff` | `signoff/jaconet_eq.toml` | `make views`, into `build/views` |
| `g1200` | 1,200 MHz (833 ps) | variant `g1200`, `make signoff-g1200` | `signoff/jaconet_eq_g1200.toml` | `make views-g1200`, into `build/views_g1200` |

Release 1.2 also repairs setup and hold once more on the routed layout,
timed on extracted parasitics (`runs/route_repair.rst`), and runs the
flow's own DRC deck on the whole die (`make drc`, `runs/drc_whole_die.rst`).

The RTL is frozen at commit 22234ba (files under `rtl/` and `sim/macros/`
unchanged since). The die is 213.84 x 106.92 um (22,863.8 um2), sized at RTL
freeze at 54% starting utilization with every flop counted as a scan flop and
the clock gates and taps included. There is one level: the block is flat, so
timing across a hierarchy of layouts does not apply.

Figures of the release run of 1.2 (commit e46d2ac, from an empty build),
beside release 1.1's:

| Figure | Target of 1.2 | `g1200`, release 1.2 | Base, release 1.2 | Base, release 1.1 | Run |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed, `lock` 3 of 3, `record` 18 of 18; 13,373 s from empty); `--release`: SIGNOFF PASS (631 s) | SIGNOFF PASS (29 passed, `lock` 3 of 3, `record` 19 of 19; 15,359 s from empty); `--release`: SIGNOFF PASS (588 s) | SIGNOFF PASS | sign-off |
| Setup slack, `func`, SS / TT / FF | met; base at least +60 ps at SS | +27.5 / +147.9 / +199.2 ps at 833 ps | +78.5 / +188.9 / +245.2 ps at 937 ps | +71.1 / +199.0 / +250.8 ps | sign-off |
| Hold slack, both modes, SS / TT / FF | met, at least +10 ps at FF | +23.3 / +20.3 / +11.5 ps | +18.9 / +20.7 / +11.9 ps | +15.7 / +12.7 / +5.0 ps | sign-off |
| Hold cells | reported | 1,256 after the tree, 40 at global route, 889 after routing | 1,311, 79, 991 | 1,323, 84, none | flow log |
| Placed cells, utilization | reported; base at most 82,000 | 80,569, 55.1% | 80,692, 55.1% | 79,717, 54.8% | sign-off |
| SLVT share | at most 32% | 0.22% (179 of 80,578) | 0.22% (180 of 80,701) | 0.23% | `scripts/check_slvt.py` |
| Power, workload at TT | reported; base cells below 36.8 mW | 114.8 mW, of which macros 75.2 (estimate), cells 39.7 | 102.1 mW, macros 66.8 (estimate), cells 35.3 | 102.1 mW, cells 35.3 | sign-off |
| Static IR drop | at most 3% | 1.59% | 1.41% | 1.41% | sign-off |
| Clock tree | slew at most 60 ps, port skew at most 5% of the period | latency 250.4, skew 65.2, port skew 27.3, slew 33.2 ps | 264.3, 80.1, 30.5, 28.6 ps | 252.6, 63.7, 28.9, 29.7 ps | sign-off |
| Wire length | reported | 265,849 um | 265,666 um | 265,789 um | sign-off |
| Latency, N = 256; record overhead | at most 848 cycles | 709; 693 cycles | 709; 693 | 709; 693 | sign-off (bench) |
| Own checks | pass | passed | passed | passed | `make signoff` recipe |
| Whole-die DRC, flow deck | no marker beyond stock rules | 0 outside stock rules, 219,945 stock markers in 15 rules, 66 of 66 windows (`runs/drc_whole_die_1_2_g1200.txt`) | 0 outside stock rules, 219,921 stock markers in 15 rules, 66 of 66 windows (`runs/drc_whole_die_1_2_base.txt`) | 0 outside stock rules (`runs/drc_whole_die.rst`) | `make drc` |
| Hand-off views | VIEWS PASS | VIEWS PASS (437 s, `runs/views_check_release_1_2_g1200.txt`) | VIEWS PASS (389 s, `runs/views_check_release_1_2_base.txt`) | VIEWS PASS | `make views` |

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
figures are those of the release run of 1.2, for both grades where they
differ. The open items below hold for both grades.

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
thread counts. With the second grade, CI's own run of commit e46d2ac passed
in 812 s; that time was not measured on this machine.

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
| Repair route and `DRT-1231` | In every build of both grades at a 14 ps hold margin, and in every base build at 12 ps, the repair's route of the changed nets stopped at the start of its third pass on `DRT-1231` (a pin without access point), each time on a scan flop's `SI` or `SE` pin that the repair did not touch. The stage then routes again in a new session with the named pin's net removed too; in the release run the base grade needed three sessions (34.6 min for the clean one) and `g1200` two (27.5 min), on the same pins as in the earlier build of d8c4a06. In those builds none of the three named flops had a new or moved cell within 0.3 um, and only `g1200`'s had a changed net (its `SI`, now driven by a hold buffer; the named pin was `SE`) (`scripts/instance_report.py`). Why the access point goes missing is not known; if three sessions fail, the whole-die route runs and moves every wire, which cost 2.5 ps of FF hold in trial 13 (`runs/route_repair.rst`) |
| Hold repair takes one buffer back | In each grade the repair after routing inserts a buffer at the worst endpoint and takes it out again, and then times the driver's net on estimated parasitics (4.2 fF against 2.9 fF extracted in the base grade), which read the endpoint as repaired (16.7 ps), so that endpoint stays the grade's worst hold at FF (base 11.9 ps at a memory's `wdata_in[27]`, `g1200` 11.5 ps; margin 14 ps). The resizer's `Buffers` column falls to zero at that moment, which is why `RSZ-0032` reads 585 and 589 against the 991 and 889 buffers in the databases. Found by a probe with the resizer's debug output (`scripts/probe_hold_repair.tcl`, `runs/route_repair.rst`); the reason for the take-back is not known. Both grades meet the +10 ps goal with it; a second hold repair after timing again has not run |
| Repair stage's time | Each route of the repair visits the whole die, and each stopped session costs about 26 to 29 min: in the release run the base grade's repair took two stopped sessions and a clean one of 34.6 min, `g1200`'s one stopped and a clean one of 27.5 min, and the two grades' routes, which take turns through the route lock, held it from 23:35 to 03:05 of the run |
| Views of a pin with its own wire | The pin's own wire inside its cut-out is part of the pin, so such a pin has several polygons; OpenROAD warns (`DRT-6000`) and the views check accepts that warning in its wrapper route, which routed all 346 nets with 0 violations. Only OpenROAD's router was tried |
| Record figures | `runs/signoff.csv` holds both configurations' figures, written with `signoff run ... --record` on each from the layouts built at d8c4a06, which equal the release run's; the release run's `record` check compared its figures with them: 19 of 19 (base) and 18 of 18 (`g1200`) |
| CI time | CI passed in 812 s on commit e46d2ac (its own report); not measured on this machine |
| Mutant 97 | Proved equivalent by `scripts/prove_status_ready.sh`; sign-off still lists it as a survivor (control mutants 95%, limit 90%) in both grades |
| DRC coverage | The flow's deck ran on the whole GDS of release 1.1, of the `g1200` development build and of both grades' layouts in the release run of 1.2, with no marker outside the stock rules. The deck's `M2.S.1` misses spacing between two plain parallel wires (`runs/drc_whole_die.rst`); M1 and M3 use the same rule text and were not tested. Nothing inside the memories is checked |
| Memory figures | The six memory types have typical-only, abstract views and no layout: their timing (derated 10%), power and the IR drop that rests on it are estimates |
| Shift mode in the repair stage | The stage times the flow's constraints (``scan_en`` free) and mode `func`; mode `shift` is judged by sign-off only |
| Hand-off views | M4 and M6 keep their whole cover over the pins, so a router reaches a pin on M5 from outside the edge only; the abstract has been routed with OpenROAD's router only; the views check looks 0.3 um round each pin and grows every shape by M5's 0.024 um spacing, also on clock nets, whose rule asks 0.048 um; `flow/pin_shapes.tcl` reads routing patches through OpenROAD's internal codes; the M5 cover leaves the first and last 2.16 um of the die's width uncovered and nothing checks it; each output has one clock-to-output value, the late one; there are no timing models of the shift mode |
| Lock in a fresh clone | Where a clone has no locked files beside it, `lock` has nothing to compare and reads N/A; in the release runs of 1.1 and 1.2 it passed (3 of 3 items) |
| Cell count | 77,462 synthesized cells; 79,717 placed in release 1.1, 80,692 in the base grade and 80,569 in `g1200` of release 1.2, against the estimate of about 50,000 (ceiling 100,000); the complex multipliers (about 4,600 cells each) dominate |
