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

The picture is the placed partition of run part-place-2 (DECODERS = 4): plane
pairs on the west and east edges, syndrome banks along the south edge, all
signal pins on the north edge.

**The design is not signed off.** It has reached placement at the partition
level and synthesis at the top. Clock tree, routing, GDS and the whole
`signoff run` are not built yet.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 941 ps | partition placed with WNS -255.7 ps, TNS -111 ns (ideal clocks, DECODERS = 4, timing-driven); -539.4 ps with DECODERS = 2 as CI places it, without timing-driven placement | part-place-2, part-place-3 |
| Hold at FF | met | +4.1 ps at placement, ideal clocks | part-place-2 |
| Throughput | 255 cycles a frame | 255.00 cycles a frame (`FIGURE cycles_per_frame`) | bench, +test=workload |
| Frame latency | model's, cycle for cycle | 1,310 cycles, equal to the model on RTL in all twelve bench runs | bench |
| Flip proposal to first plane write | 5 cycles | 5 cycles by the schedule, held by an RTL assertion | bench |
| Syndrome read-modify-write | 1 cycle after the read | held by RTL assertions, no read meets a write of the same word | bench, Murphi cycle model |
| Partition utilization | 52% | 52.5% (cells and macros over the core) | part-place-3 |
| Partition layers | M1 to M6 | M2 to M6 signals, pins at or below M6 | part-place-2, floorplan check |
| Withdrawn 256x128 shape | no instance | none in the database, netlist or platform copy | floorplan check |
| Cells, partition | about 26,000 planned | 89,188 at first synthesis (DECODERS = 4), 66,673 now (DECODERS = 2) | synthesis in CI |
| Cells, top | about 12,000 planned | 11,326 at first synthesis, 11,316 now | synthesis in CI |
| Channels, IR drop, SLVT share, top layers | see the specification | not measured | not run |

The bench, mutant, synthesis and part-place-3 figures come from a CI run of
commit 2212f36 on a clean clone (about 20 minutes). part-place-1 and
part-place-2 ran on RTL between commits c651f99 and 460b827, with four
decoders. Figures that involve the SRAMs rest on typical-only timing views
and are estimates.

Closed: the specification and review table, the reference model, the Murphi
models, the full RTL of both levels, the testbench (twelve runs, all passing),
the partition's mutant bars. Open: timing closure, the top placement, clock
tree, routing, GDS and every later sign-off check, coverage, and the top's
mutant bars (`signoff/pending`).

## Sizes and DECODERS

The partition holds DECODERS component decoders. At first synthesis with
four decoders a partition held 89,188 cells and the top 11,326, about 368,000
in all against the plan's 116,000. DECODERS is therefore set to 2, the value
that comes nearest: a partition now holds 66,673 cells and the total is about
278,000. The planned size is the one that needs correcting. The locked limits
plan 52,000 cells for a partition and 24,000 for the top, and synthesis may
hold 1.5 times that, which both levels meet.

## Building

| Command | What it does |
| --- | --- |
| `make test` | what CI runs: the bench on both levels, mutants, the partition through global placement, the floorplan check and the early sign-off |
| `make part-place`, `make top-synth` | the flow stages; each reruns only when the content of its inputs changes |
| `make model-test` | the reference model's self-test |
| `make cases` | regenerates the bench vectors in `tests/cases/` |
| `make model` | the Murphi models (needs the Debian package `rumur`) |
| `make signoff` | every level through the flow as far as it goes, then the whole `signoff run` |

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
