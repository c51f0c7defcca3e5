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

**SIGNOFF PASS, release 1.1.** Release 1.1 is commit 64ad056. In a fresh
clone of it, with an empty `build/` and an empty HOME, `make signoff`
(3,545 s), `make views` (322 s) and `signoff run signoff/jaconet_eq.toml
--release` (515 s) all exited 0: SIGNOFF PASS in both sign-off runs (29
checks passed; not applicable: frozen, antenna, rebuilt, levels, faults),
VIEWS PASS, and the project's own checks of the final layout passed.
That is the release run
(`runs/release_1_1.rst`, excerpts `runs/signoff_release_1_1_excerpt.txt`
and `runs/views_check_release_1_1.txt`); every release 1.1 figure below
comes from it. Later commits change documents and run records only.

Release 1.1 repairs hold by the class of endpoint (`runs/hold_recovery.rst`):
1,323 hold cells after the tree where release 1.0 took 11,140. Its
abstract cuts the M5 cover out round every signal pin, and its timing
models give `VDD` and `VSS` as supply pins (`runs/views_pin_access.rst`).

The RTL is frozen at commit 22234ba (files under `rtl/` and `sim/macros/`
unchanged since). The die is 213.84 x 106.92 um (22,863.8 um2), sized at RTL
freeze at 54% starting utilization with every flop counted as a scan flop and
the clock gates and taps included. There is one level: the block is flat, so
timing across a hierarchy of layouts does not apply.

| Target | Specification | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Clock period | 937 ps | setup slack +71.1 ps at SS, +199.0 at TT, +250.8 at FF | +68.9, +196.8, +248.7 ps | sign-off |
| Setup slack at SS (release 1.1 target) | at least +60 ps | +71.1 ps | +68.9 ps | sign-off (goals) |
| Hold | met at every corner, both modes | +15.7 ps at SS, +12.7 at TT, +5.0 at FF | +26.8, +16.8, +8.1 ps | sign-off |
| Hold cells after the tree (release 1.1 target) | at most 3,000 | 1,323 (`RSZ-0032`), 84 more at global route | 11,140, 122 | flow log |
| Placed cells (release 1.1 target) | at most 82,000 | 79,717, utilization 54.8% | 89,563, 58.1% | sign-off (goals) |
| Scan shift timing (mode shift, 10 ns) | met | setup +7.72 ns at SS, hold as in func | +7.73 ns | sign-off |
| Clock tree | clock slew at most 60 ps, port skew at most 46.9 ps | 29.7 ps, 28.9 ps; latency 252.6 ps, skew 63.7 ps at SS | 27.5, 26.9; 252.5, 57.9 ps | sign-off |
| Slew and capacitance at SS | at most 320 ps, Liberty's capacitance | worst 237.2 ps, 12.9 fF of 23.0; no pin over | 229.8 ps, 13.1 fF | sign-off |
| Static IR drop | at most 3% per rail | 1.41% VDD (9.9 mV), 1.15% VSS (8.0 mV) | 1.41%, 1.15% | sign-off |
| Power, workload at TT | (reported) | 102.1 mW, of which macros 66.8 (estimate: typical-only memory models) | 103.6 mW | sign-off |
| Standard cells' power, workload at TT (release 1.1 target) | below 36.8 mW | 35.3 mW | 36.8 mW | sign-off (goals) |
| Routing, DRC, LVS | clean | 0 router violations, opens and shorts; 0 deck violations on 49 of 242 windows; metal traced clean to every pin | the same | sign-off |
| Netlist against RTL and synthesis | equal | both shown equal | the same | sign-off |
| Latency, stall-free, N = 256 | at most 848 cycles | 709 cycles | 709 | sign-off (bench) |
| Record overhead (workload) | at most 848 cycles | 693 cycles (17,077 for 16,384 samples) | 693 | sign-off (bench) |
| Latency at N = 128 and 512 | at most 424 and 1,696 cycles | 387 and 1,357 cycles | the same | `scripts/latency_lengths.sh` in `make signoff` |
| Bench, gate-level, coverage, mutants | pass, 90% | bench and gate-level simulation pass; 100% lines and branches; mutants 100% and 95% | the same | sign-off |
| Scan | eight chains, shifted | 8 chains of 840/841 flops; shift passes through every chain; a `scan_en` change 8.8 ns before an edge fails as it must | the same | `scripts/scan_shift.sh` in `make signoff` |
| Reset | no control output unknown after reset | outputs known 3 cycles into an 8-cycle reset | the same | `scripts/reset_xcheck.sh` in `make signoff` |
| SLVT share | at most 32% of cells | 0.23% (182 of 79,726) | 0.20% | `scripts/check_slvt.py` in `make signoff` |
| Utilization | 54% start | 53.7% start, 54.8% final (cells, taps and macros over the core) | 53.7%, 58.1% | `scripts/check_floorplan.py` in `make signoff` |
| Pins and macros | pin sides and order, macro orientation | north stream pins in the fabric's order, south clock, reset and scan pins, `clk` at 106.908 um; macros face their logic | the same | `scripts/check_floorplan.py` in `make signoff` |
| Die | 213.84 x 106.92 um | 213.84 x 106.92 um, 22,863.8 um2 | the same | sign-off (goals) |
| Cells | about 50,000 (ceiling 100,000) | 77,462 synthesized, 79,717 placed | 77,462, 89,563 | sign-off |
| Wire length, detailed route | (reported) | 265,789 um; 26.7 min, 23.4 GB at 8 threads | 276,641 um; 38.5 min, 25.6 GB | sign-off, flow log |
| Hand-off views | read back | 346 of 346 port nets routed to the abstract, 0 violations; cut-outs of 346 pins held to the layout; supply pins in both models; arcs within 10 ps at SS and FF | no cut-outs, plain supply pins | `make views` |

## Release 1.1

Commit 64ad056, signed off by the release run above. `make signoff` then
`make views` rebuild everything from the committed files; the views are
written into `build/views` and are not committed:

| View | Contents |
|---|---|
| `jaconet_eq.gds` | Layout; the six memory types have no layout in the kit, so their nine instances are references that the chip's GDS merge supplies |
| `jaconet_eq.lef` | Abstract: outline, 346 signal pins on M5 (north stream pins in the fabric's order, south clock, reset and scan pins), 39 M9 straps each of `VDD` and `VSS` as the supply pins, obstructions over M1 to M7 with the M5 cover cut out 0.1 um round each signal pin (the layout's shapes inside a cut-out stay covered), and on the M8 straps |
| `jaconet_eq.v` | Final netlist |
| `jaconet_eq_func.sdc`, `jaconet_eq_shift.sdc` | Constraints of modes `func` and `shift` |
| `jaconet_eq.spef` | Parasitics; the kit has one set of extraction rules, so it serves the slow and fast corners |
| `jaconet_eq_slow.lib`, `jaconet_eq_fast.lib` | Timing models at SS and FF, mode `func`, each written with one corner loaded, with `VDD` and `VSS` as `pg_pin` supply pins |

`doc/integration.rst` is the chip team's guide: placement, supply, clock,
timing, reset, packets, scan, latency and the estimates. The open items
below hold for the release.

Release 1.0 (commit 68c24aa, `runs/release_1_0.rst`) stays buildable: check
out that commit in a fresh clone and run `make signoff` and `make views`.
It differs from release 1.1 in its flow settings (a 25 ps global hold
margin, memories clocked below their leaves) and its views.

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
lengths 128 and 512. It fails if any step fails. In the release run of
release 1.1 the whole target took 3,545 s, of which detailed route 27.4
minutes and 23.9 GB.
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
| Hold at FF | Met with +5.0 ps at FF (release 1.0: +8.1). The flow repairs hold on estimates, which read the registers' hold within 7.5 ps of the extracted layout for 99% of endpoints but 18 ps too high on one long scan link of release 1.0 (`runs/hold_recovery.rst`); a hold repair after detailed route on extracted parasitics was tried and dropped, because OpenROAD's detailed router then routed every net again and crashed |
| Mutant 97 | Proved equivalent by `scripts/prove_status_ready.sh` (SymbiYosys, `abc pdr`) with `scan_en` low and from an all-zero start, on a model whose clock gates are turned into enables; sign-off still lists it as a survivor (control mutants 95%, limit 90%) |
| DRC coverage | Sign-off's deck draws 49 of the die's 242 windows. On the release 1.1 layout its default draw and 11 more (`--only drc --seed 1` to `11`, run on the same layout before the release run) were all clean and cover 77.3% of the die's area (`runs/drc_draws_1_1.txt`); on release 1.0, 32 draws covered 82.2% (`runs/drc_draws.txt`). The rest has not been checked, and the flow's deck has not run on the whole GDS |
| Memory figures | The six memory types have typical-only, abstract views and no layout: their timing (derated 10%), power and the IR drop that rests on it are estimates, and the GDS leaves them as references for the chip's merge |
| Hand-off views | M4 and M6 keep their whole cover over the pins, so a router reaches a pin on M5 from outside the edge only; the abstract has been routed with OpenROAD's router only; the views check reads the layout's DEF for the cut-outs, looks 0.3 um round each pin and grows every shape by M5's 0.024 um spacing, also on clock nets, whose rule asks 0.048 um; `flow/pin_shapes.tcl` reads routing patches through OpenROAD's internal codes and stops if they change; the M5 cover leaves the first and last 2.16 um of the die's width uncovered, as before, and nothing checks it; each output has one clock-to-output value, the late one (up to 25.7 ps after the earliest change at SS, 12.9 at FF); there are no timing models of the shift mode (the guide gives the scan ports' arcs); with the shift SDC, OpenSTA leaves the registers behind clock gates unclocked (the guide says how to time them) |
| CI time | `.ci/run` passed in 620 s in a fresh clone of 855fbbd on this machine (15 cores); its time on CI's own machine is not measured |
| Lock in a fresh clone | Where a clone has no locked files beside it, `lock` has nothing to compare and reads N/A; in the release run it passed (2 of 2 items) |
| Cell count | 77,462 synthesized and 89,563 placed cells against the estimate of about 50,000 (ceiling 100,000); the complex multipliers (about 4,600 cells each) dominate |
