# Enderby-HPCD

Enderby-HPCD is the half-product code decoder with anchor protection for one
100G lane of an 800G optical DSP, built in ASAP7 for a 1.0625 GHz core clock.
It takes 128 bits a cycle from the equalizer, deals frames of 32,640 bits
round-robin to four hardened partitions (`hpcd_part`), decodes each frame
iteratively with extended BCH(256,231) components, and releases the 26,565
information bits of each frame from an output buffer exactly 1,310 cycles
after the frame started. The top level is `hpcd`. Every 128-bit memory row is
held in two `fakeram_256x64` macros, because the memory release withdrew the
256x128 shape.

![Placed partition](runs/hpcd_part_place.png)

The picture is the placed partition of run part-place-6: plane pairs on the
west and east edges, syndrome banks along the south edge, all signal pins on
the north edge. `runs/hpcd_place.png` shows the placed top.

**The design is not signed off.** The partition is routed, extracted and
streamed to GDS. `signoff run` of its timing and layout groups passes every
check but two, setup at SS (missed by 24 ps) and slew at FF (13 pins), both
in `signoff/pending`. The top is placed with its
clock tree, but its global route did not converge. The hand-off views from
the routed partition, the top's routing and GDS, and the whole `signoff run`
of each level are still open.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, placed | WNS no worse than about -47 ps | partition +14.1 ps, TNS 0; top +82.4 ps, TNS 0 (ideal clocks, scan flops in) | part-place-6, top-place-1 |
| Core clock at SS after the clock tree | 941 ps | partition -16.5 ps, TNS -54 ps; top +12.0 ps, TNS 0 | part-cts-1, top-cts-1 |
| Core clock at SS after global routing | 941 ps | partition -14.2 ps, TNS -22 ps, no overflow; top not converged (65,065 overflow) | part-cts-1, top-cts-1 |
| Core clock at SS, routed and extracted | 941 ps | partition -24.3 ps, TNS -304 ps, hold at FF +5.8 ps, by `signoff run --only timing`; 0 router violations | part-route-1 |
| Slew at FF | 320 ps | partition: 13 pins over, worst 326.3 ps | part-route-1 |
| Hold at FF after the clock tree | met | partition +8.5 ps, top +9.9 ps | part-cts-1, top-cts-1 |
| Throughput | 255 cycles a frame | 255.00 cycles a frame (`FIGURE cycles_per_frame`) | bench, +test=workload |
| Frame latency | model's, cycle for cycle | 1,310 cycles, equal to the model on RTL in all twelve bench runs | bench |
| Flip proposal to first plane write | 5 cycles | 5 cycles by the schedule, held by an RTL assertion | bench |
| Syndrome read-modify-write | 1 cycle after the read | held by RTL assertions, no read meets a write of the same word | bench, Murphi cycle model |
| Partition utilization | 52% | 51.8% (cells and macros over the core, scan flops in) | part-place-6 |
| Channels between partitions | at most 12 um | 11.88 um at the widest | top-place-1 |
| Partition layers | M1 to M6 | M2 to M6 signals, pins at or below M6 | floorplan check |
| Withdrawn 256x128 shape | no instance | none in the database, netlist or platform copy | floorplan check |
| SLVT share | at most 32% | 21.7% of the partition's cells at synthesis; not measured on a routed level | synthesis |
| Cells, partition | about 26,000 planned | 89,188 at first synthesis (DECODERS = 4), 64,956 now (DECODERS = 2) | synthesis |
| Cells, top | about 12,000 planned | 11,326 at first synthesis, 11,223 now | synthesis |
| Coverage on RTL | 90% of lines and branches | 99.7% of lines, 98.6% of branches (top) | CI |
| IR drop, top layers, routed timing | see the specification | not measured | not run |

part-place-6, part-cts-1, part-route-1, top-place-1 and top-cts-1 ran on
commit 2b2a511 and its successors, all with the RTL of commit 0123b1c. Figures that
involve the SRAMs rest on typical-only timing views, and the top's rest on
partition views from placement with an estimated tree, so both are
estimates.

Closed: the specification and review table, the reference model, the Murphi
models, the full RTL of both levels, the testbench (twelve runs, all
passing), scan insertion at both levels, coverage in CI, the partition's
mutant bars and the top's general mutant bar, placed timing at both levels.
Open: the partition's last 24 ps of setup, the top's global and detailed
routing and GDS, the hand-off views from the routed partition, the whole
`signoff run` of each level, the top's control mutant bar
(`signoff/pending`), and RTL freeze. The macros have no layout in the
platform, so both GDS files hold them as empty cells.

## Sizes and DECODERS

The partition holds DECODERS component decoders. At first synthesis with
four decoders a partition held 89,188 cells and the top 11,326, about 368,000
in all against the plan's 116,000. DECODERS is therefore set to 2, the value
that comes nearest: a partition now holds 64,956 cells and the total is about
271,000. The planned size is the one that needs correcting. The locked limits
plan 52,000 cells for a partition and 24,000 for the top, and synthesis may
hold 1.5 times that, which both levels meet.

## Building

| Command | What it does |
| --- | --- |
| `make test` | what CI runs: the bench, coverage and mutants on both levels, the partition through placement, the floorplan check and the early sign-off |
| `make part-place`, `make part-cts`, `make part-grt`, `make part-route`, `make part-final`, `make part-views` | the partition's flow stages; each reruns only when the content of its inputs or its command line changes |
| `make top-place`, `make top-cts`, `make top-grt` | the top's stages, with the partition as a block |
| `make scan-shift`, `make four-state` | the scan shift simulation through every chain, and the four-state reset simulation |
| `make check-slvt`, `make check-ir`, `make flat-timing` | the project's own checks of the SLVT share, the summed IR drop and flat timing |
| `make model-test` | the reference model's self-test |
| `make cases` | regenerates the bench vectors in `tests/cases/` |
| `make model` | the Murphi models (needs the Debian package `rumur`) |
| `make signoff` | every level through the flow as far as it goes, the whole `signoff run` of each level, then the project's own checks |

Set `THREADS` once for a build folder and keep it, since the thread count is
part of each stage's command line. `ROUTE_THREADS` sets detailed routing
alone, which holds about 20 GB at 8 threads on the partition.

`build/` may be a link to a folder outside the checkout. The flow reads a
run-time copy of the ASAP7 platform in `build/platform/` without the
withdrawn `fakeram_256x128`.

## Tools

OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3, and the installed `signoff` command, which is the project's
sign-off. Only its SIGNOFF PASS counts as signed off. Open items stand in
`signoff/pending` with their figures.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, ring protocol, registers, and the outcome where
  requests meet.
- `doc/design_review.rst`: the review cases and what covers them.
- `model/murphi/README.rst`: the model checks of the issue and commit pipeline.
- `runs/`: the runs table and records.
