# Jaconet-EQ

Jaconet-EQ is the channel de-embedding and PAM4 equalizer of one input channel
of an oscilloscope acquisition ASIC. It filters records of 8-bit samples with a
complex response by overlap-save FFT convolution (256-point forward and inverse
radix-2^2 SDF transforms and a spectral multiply), equalizes them with an
eight-tap decision-feedback equalizer adapted by sign-data LMS, and returns
12-bit samples over AXI4-Stream. It is one flat ASAP7 block clocked at
1.067 GHz (937 ps) with nine SRAM macros.

![Final layout, coloured by unit](runs/layout.png)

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

**SIGNOFF PASS, release 1.0.** Release 1.0 is commit 68c24aa. In a fresh
clone of it, with an empty `build/` and an empty HOME, `make signoff`
(5,000 s), `make views` (349 s) and `signoff run signoff/jaconet_eq.toml
--release` (570 s) all exited 0: SIGNOFF PASS in both sign-off runs (29
checks passed; not applicable: frozen, antenna, rebuilt, levels, faults),
VIEWS PASS, and the project's own checks of the final layout passed. That is
the release run (`runs/release_1_0.rst`, excerpts
`runs/signoff_release_excerpt.txt` and `runs/views_check_release.txt`); every
figure below comes from it. Later commits change documents and run records,
and add `scripts/drc_windows.py`, which measures DRC draws and takes no part
in the build.

The RTL is frozen at commit 22234ba (files under `rtl/` and `sim/macros/`
unchanged since). The die is 213.84 x 106.92 um (22,863.8 um2), sized at RTL
freeze at 54% starting utilization with every flop counted as a scan flop and
the clock gates and taps included. There is one level: the block is flat, so
timing across a hierarchy of layouts does not apply.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period | 937 ps | setup slack +68.9 ps at SS, +196.8 at TT, +248.7 at FF | sign-off |
| Hold | met at every corner, both modes | +26.8 ps at SS, +16.8 at TT, +8.1 at FF | sign-off |
| Scan shift timing (mode shift, 10 ns) | met | setup +7.73 ns at SS, hold as in func | sign-off |
| Clock tree | clock slew at most 60 ps, port skew at most 46.9 ps | 27.5 ps, 26.9 ps; latency 252.5 ps, skew 57.9 ps at SS | sign-off |
| Slew and capacitance at SS | at most 320 ps, Liberty's capacitance | worst 229.8 ps, 13.1 fF of 23.0; no pin over | sign-off |
| Static IR drop | at most 3% per rail | 1.41% VDD (9.9 mV), 1.15% VSS (8.0 mV) | sign-off |
| Power, workload at TT | (reported) | 103.6 mW, of which macros 66.8 (estimate: typical-only memory models) | sign-off |
| Routing, DRC, LVS | clean | 0 router violations, opens and shorts; 0 deck violations on 49 of 242 windows (31 further draws clean too, 82.2% of the area in all); metal traced clean to every pin | sign-off |
| Netlist against RTL and synthesis | equal | both shown equal; 4 of 21,358 RTL compare points rest on random runs | sign-off |
| Latency, stall-free, N = 256 | at most 848 cycles | 709 cycles | sign-off (bench) |
| Record overhead (workload) | at most 848 cycles | 693 cycles (17,077 for 16,384 samples) | sign-off (bench) |
| Latency at N = 128 and 512 | at most 424 and 1,696 cycles | 387 and 1,357 cycles | `scripts/latency_lengths.sh` in `make signoff` |
| Bench, gate-level, coverage, mutants | pass, 90% | bench and gate-level simulation pass; 100% lines and branches; mutants 100% and 95% | sign-off |
| Scan | eight chains, shifted | 8 chains of 840/841 flops; shift passes through every chain (0 errors); a `scan_en` change 8.8 ns before an edge fails as it must | `scripts/scan_shift.sh` in `make signoff` |
| Reset | no control output unknown after reset | outputs known 3 cycles into an 8-cycle reset | `scripts/reset_xcheck.sh` in `make signoff` |
| SLVT share | at most 32% of cells | 0.20% (182 of 89,572) | `scripts/check_slvt.py` in `make signoff` |
| Utilization | 54% start | 53.7% start, 58.1% final (cells, taps and macros over the core) | `scripts/check_floorplan.py` in `make signoff` |
| Pins and macros | pin sides and order, macro orientation | north stream pins in the fabric's order, south clock, reset and scan pins, `clk` at 106.908 um; macros face their logic | `scripts/check_floorplan.py` in `make signoff` |
| Die | 213.84 x 106.92 um | 213.84 x 106.92 um, 22,863.8 um2 | sign-off (goals) |
| Cells | about 50,000 (ceiling 100,000) | 77,462 synthesized, 89,563 placed | sign-off |
| Hand-off views | read back | timing models within 10 ps of the block at SS and FF; 346 of 346 port nets routed to the abstract, 0 violations; both modes' SDC, SPEF and GDS read | `make views` |

## Release 1.0

Commit 68c24aa, signed off by the release run above. `make signoff` then
`make views` rebuild everything from the committed files; the views are
written into `build/views` and are not committed:

| View | Contents |
|---|---|
| `jaconet_eq.gds` | Layout; the six memory types have no layout in the kit, so their nine instances are references that the chip's GDS merge supplies |
| `jaconet_eq.lef` | Abstract: outline, 346 signal pins on M5 (north stream pins in the fabric's order, south clock, reset and scan pins), 39 M9 straps each of `VDD` and `VSS` as the supply pins, obstructions over M1 to M7 and on the M8 straps |
| `jaconet_eq.v` | Final netlist |
| `jaconet_eq_func.sdc`, `jaconet_eq_shift.sdc` | Constraints of modes `func` and `shift` |
| `jaconet_eq.spef` | Parasitics; the kit has one set of extraction rules, so it serves the slow and fast corners |
| `jaconet_eq_slow.lib`, `jaconet_eq_fast.lib` | Timing models at SS and FF, mode `func`, each written with one corner loaded |

`doc/integration.rst` is the chip team's guide: placement, supply, clock,
timing, reset, packets, scan, latency and the estimates. The open items
below hold for the release.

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
| `scripts/` | The project's own checks and generators |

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
The RTL part regenerates the vectors and checks that they equal the committed
ones, runs the model's checks, runs `signoff run signoff/jaconet_eq.toml
--only lock,design,bench,coverage,mutants`, the latency script at lengths 128
and 512 and the four-state reset check. The flow part runs the flow through
global placement and holds the placed design to its constraints and floorplan
(`signoff run --early` and `scripts/check_floorplan.py`). `.ci/run` calls it.
In a fresh clone of commit 2777a38 with an empty HOME it passed in 604 s
(RTL part 181 s, flow part 604 s) with the default thread counts.

`make signoff` builds the layout of variant `base` from the committed files
to GDS at 8 threads, then runs the project's own checks of
the final layout and `signoff run signoff/jaconet_eq.toml` whole: floorplan,
pins, macros and utilization (`scripts/check_floorplan.py`), the SLVT share,
the scan shift through every chain (with a `scan_en` change that breaks the
protocol, which must fail), the four-state reset check and the latency at
lengths 128 and 512. It fails if any step fails. In the release run the
whole target took 5,000 s, of which detailed route 38.5 minutes and 25.6 GB.
`make views` then writes the hand-off views of that layout into
`build/views` and reads them back (`scripts/check_views.py`).

Other targets and scripts:

| Command | What it does |
|---|---|
| `make -f Makefile.flow flow-grid` | Static drop of the floorplan's grid at the workload's power, against a 2% budget |
| `make -f Makefile.flow flow-views VIEWS_DIR=DIR` | Hand-off views: GDS, abstract LEF, netlist, SDC of each mode, SPEF, Liberty at SS and FF |
| `make -f Makefile.flow flow-views-check VIEWS_DIR=DIR` | Reads the views back: compares the timing models with the block, routes a wrapper to the abstract, times the shift mode |
| `scripts/scan_shift.sh DATABASE CHAINS` | Scan shift through every chain on a netlist from a database |
| `scripts/prove_status_ready.sh` | Formal proof that mutant 97 is equivalent |
| `make unit` | Unit testbenches |

## Open items

Nothing below is waived.

| Item | State |
|---|---|
| Hold cells | The 25 ps flow hold margin that closed hold took hold repair after the tree to 11,140 cells (12% of the 89,563 placed) for two endpoints that missed by 4.8 and 0.7 ps at a 10 ps margin (2,284 cells, `runs/clean_rebuild_1.rst`). A trial with a 16 ps margin and 14 ps more on the inputs added 5,471 and met setup and hold at every corner (hold +7.6 ps at FF) in the timing checks of sign-off, the rest of which was not run on it, at 4 threads (`runs/hold_margin_trial.rst`); it is not in the release |
| Mutant 97 | Proved equivalent by `scripts/prove_status_ready.sh` (SymbiYosys, `abc pdr`) with `scan_en` low and from an all-zero start, on a model whose clock gates are turned into enables; sign-off still lists it as a survivor (control mutants 95%, limit 90%) |
| DRC coverage | Sign-off's deck draws 49 of the die's 242 windows. The release run's draw and 31 more (`--only drc --seed N`) on the release layout were all clean and cover 82.2% of the die's area (`runs/drc_draws.txt`, `runs/release_1_0.rst`); the rest has not been checked. A run of the flow's deck on the whole GDS was stopped unfinished (47 minutes, 14.9 GB) |
| Memory figures | The six memory types have typical-only, abstract views and no layout: their timing (derated 10%), power and the IR drop that rests on it are estimates, and the GDS leaves them as references for the chip's merge |
| Hand-off views | The LEF's M1 to M7 cover lies over the M5 pins with no cut-out (OpenROAD's router reaches them on the track grid; other routers have not been tried); the Liberty models list `VDD` and `VSS` as plain pins; each output has one clock-to-output value, the late one (up to 23.5 ps after the earliest change at SS, 11.6 at FF); there are no timing models of the shift mode (the guide gives the scan ports' arcs); with the shift SDC, OpenSTA leaves the registers behind clock gates unclocked (the guide says how to time them) |
| CI time | `.ci/run` passed in 604 s in a fresh clone of 2777a38 on this machine (15 cores); its time on CI's own machine is not measured |
| Lock in a fresh clone | Where a clone has no locked files beside it, `lock` has nothing to compare and reads N/A; in the release run it passed (2 of 2 items) |
| Cell count | 77,462 synthesized and 89,563 placed cells against the estimate of about 50,000 (ceiling 100,000); the complex multipliers (about 4,600 cells each) dominate |
