# Rankinite-SCH

Rankinite-SCH is the command scheduler of a four-channel GDDR6 memory
controller. It takes 128-byte read and write requests from the L2 fabric on a
credit-based link, hashes each address to a channel, bank and row, queues the
request in one of four channel partitions, and issues ACT, PRE, REFpb, RD and
WR commands on each channel's DFI command interface, one row and one column
command a cycle. A completion carrying the request's tag returns to the data
path when its last burst has issued. The block is built in the ASAP7 PDK at
850 MHz as an ingress partition, four identical channel partitions and a top
level with the AXI4-Lite register block and performance counters, with six
SRAM macros.

![Floorplan of the release 1.5 top: the ingress and top logic above the row of four channels, with the spare clusters](doc/images/sch_top_1.5.png)

The picture is drawn by `flow/floorplan_picture.py` (`make readme-picture`)
from the DEFs of release 1.5. SRAMs are orange, the top's own cells grey,
the spare clusters of the ECO reserve magenta, and pins red ticks grouped by
edge.

This is version 1.5 ([release notes](doc/release_notes.rst)), release 1.4
with seven defects of the scheduler mended: lost refreshes, a starved bank
owner at a turn, late startup refreshes, head-of-line blocking in the
ingress, two early phase turns and a lifted starved mark. `ID` reads
0x5343_4803, and every level is laid out again on release 1.4's outline and
pins (run record Release 1.5). To keep the streaming figure of 28.4 that
release 1.4 reached, the read for a first burst now goes ahead of the
enqueue's payload write, which waits in one of two registers (figure 28.69).
Its die is both revisions of the block: the 850 MHz revision, hand-off
package `rev850_1.5`, and the 880 MHz revision, `rev880_1.5`. The two
packages hold the same layouts, netlists and views, with each revision's
constraints, budgets and sign-off runs.

The machine's `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts. At 850 MHz, `signoff run` with `--release` gave SIGNOFF
PASS for `sch_channel_fixes_850`, `sch_ingress_fixes_850` and
`sch_top_fixes_850` in a build that started from an empty build folder (the
partitions with the files of commit `bc732cd` and the top at `ce0c5e6`,
which adds the top's power row and names its partition runs; run record
Release 1.5, 850 MHz revision). At 880 MHz it gave SIGNOFF PASS for
`sch_channel_fixes`, `sch_ingress_fixes` and `sch_top_fixes` in a fresh
clone of `7d1f058` with an empty build folder (run record Release 1.5,
Refresh floor), and again in the build of the 850 MHz revision with the same
figures. The die is not signed off as a whole at either clock, because two
targets of the project's own checks are missed: the ingress starts at 55.2%
utilization on the frozen outline, against the floorplan check's 49 to 55%,
and its mean clock arrival alone is 8.6 ps after the channel's, against 8
ps. Both stand in `signoff/pending`.

Release 1.0, the frozen design at 850 MHz (commit `395a291`, package
`rev850`), is no longer the 850 MHz revision that the chip takes, because
it keeps six of the seven defects and a hit-latency defect of its own
(release notes, Version 1.0). It stays buildable and signed off as
released, as its 880 MHz revision (`rev880`) and releases 1.1 to 1.4 do,
since every release starts from it. Six of release 1.5's new tests fail on
its RTL with their own messages (`make fixes-bench-cases-1.0`); the seventh,
`refresh_postpone`, cannot judge it, because the bench counts refreshes by
the per-bank phases of release 1.1, which 1.0 does not have.

Version 1.4 is commit `ff2b4fa`, release 1.3 with the watermarks that the
channels apply limited to the queue depth and `ID` reading 0x5343_4802, made
in the top's metal layers alone with 29 spare cells of the ECO reserve (run
record Metal-only ECO of release 1.4). It is signed off: one `make signoff`
from a fresh clone of commit `8a1f117` gave SIGNOFF PASS with `--release`
at all fifteen configurations of releases 1.0 to 1.4, and the project's own
checks passed on every netlist (run record Release 1.4 build). Its scripts
and patches still build it, and release 1.5 does not use its metal-only
stage.

Version 1.3 is commit `4c391c9`, release 1.2 with clock gates on the
registers that seldom change, which lowers the block's estimated power on
the streaming workload at 880 MHz from 45.0 to 40.3 mW (run record Power
recovery with clock gates). It is signed off: one `make signoff` from a
fresh clone of that commit gave SIGNOFF PASS with `--release` at all
fourteen configurations of releases 1.0 to 1.3, and the project's own
checks passed on every netlist (run record Release 1.3 build).

The earlier releases stay buildable and signed off exactly as released: the
frozen design at 850 MHz (version 1.0, commit `395a291`), the 880 MHz
revision, which one timing ECO round on each routed database reaches (run
record 880 MHz revision, ECO round 1), release 1.1 (commit `c37cea3`), which
gives each bank of a channel its own refresh phase by a functional ECO on
the revision's routed channel (run record Staggered refresh), release 1.2
(commit `c977daf`), which adds an ECO reserve of spare cells and decap to
release 1.1's routed levels without moving a cell of them (run record ECO
reserve and decap), and release 1.3. The clean build of `4c391c9` gave the
layouts of 1.0 to 1.2 byte for byte as released.

## Targets and results

The figures of releases 1.0 to 1.3 below are from one `make -j4
SIGNOFF_CORES=4 signoff` in a fresh clone of commit `4c391c9` with an empty
build folder, with sign-off run with `--release` at all fourteen
configurations and the project's own checks after them (run record Release
1.3 build). Release 1.4's column is from one `make -j4 SIGNOFF_CORES=4
signoff` in a fresh clone of commit `8a1f117` with an empty build folder,
which gave the same figures and layouts as the working build in which the
fix was made (run records Release 1.4 build and Metal-only ECO of release
1.4). Report excerpts from the build of `8a1f117`, which gave releases 1.0
to 1.3 as the build of `4c391c9` did, are in [runs/](runs/)
(`signoff-<configuration>.txt`, written by `make excerpts`). Release 1.5's
880 MHz column is from the `--release` sign-off runs and the project's own
checks in a fresh clone of commit `7d1f058` with an empty build folder,
which gave the layouts and figures of the earlier clone of `2999f73` (run
records Release 1.5, Release build and Refresh floor). Its 850 MHz column is
from the `--release` runs of the 850 MHz configurations and the project's
own checks on the same layouts, rebuilt from an empty build folder (the
partitions with the files of commit `bc732cd` and the top at `ce0c5e6`,
which adds the top's power row and names its partition runs; run record
Release 1.5, 850 MHz revision). The ingress of release 1.1 is the
revision's, so its column repeats the 880 MHz ingress. Power figures are
estimates at TT from activity without cell delays, with the SRAMs at their
Liberty and assumed power.

| Target | Limit | Release 1.0 at 850 MHz | Release 1.0 at 880 MHz (ECO round) | Release 1.1 (refresh change) | Release 1.2 (ECO reserve) | Release 1.3 (clock gates) | Release 1.4 (watermark limit, metal only) | Release 1.5 at 850 MHz (850 MHz revision) | Release 1.5 at 880 MHz (880 MHz revision) | Source | State |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Setup at SS with 5% OCV and 35 ps uncertainty | slack at least 0 | channel +29.7 ps, ingress +48.4 ps, top +102.9 ps | channel +14.3 ps, ingress +42.3 ps, top +62.7 ps | channel +15.6 ps, top +62.7 ps | channel +15.1 ps, ingress +42.3 ps, top +62.7 ps | channel +17.3 ps, ingress +32.9 ps (1.3's), top +82.9 ps | channel +17.3 ps, ingress +32.9 ps, top +82.9 ps | channel +33.2 ps, ingress +66.8 ps, top +66.8 ps | channel +19.2 ps, ingress +36.6 ps, top +26.7 ps | whole sign-off of each level | met |
| Hold at FF, 8 ps uncertainty | slack at least 0 | channel +8.6 ps, ingress +10.7 ps, top +11.0 ps | channel +16.4 ps, ingress +14.5 ps, top +19.8 ps | channel +16.2 ps, top +19.8 ps | channel +16.3 ps, ingress +14.5 ps, top +19.8 ps | channel +14.6 ps, ingress +14.9 ps (1.3's), top +18.0 ps | channel +14.6 ps, ingress +14.9 ps, top +18.0 ps | channel +14.2 ps, ingress +16.3 ps, top +20.2 ps | channel +14.2 ps, ingress +16.3 ps, top +20.2 ps | whole sign-off of each level | met |
| Shift mode, clk 100 MHz and cfg_clk 50 MHz | slack at least 0 | setup +4.36 ns (channel), hold as above | the same | as the revision | as the revision | as 1.3 | setup +4.39 ns (ingress), hold as above | setup +4.38 ns (channel), hold as above | setup +4.38 ns (channel), hold as above | whole sign-off of each level | met |
| Flat timing across the hierarchy, setup at SS and hold at FF | slack at least 0 | func +73.8 and +8.6 ps; shift +460.4 and +8.6 ps | func +33.9 and +14.5 ps; shift +460.4 and +15.3 ps | func +29.8 and +14.5 ps; shift +460.4 and +15.3 ps | func +29.3 and +14.5 ps; shift +460.4 and +15.3 ps | func +32.9 and +14.6 ps; shift +415.0 and +16.0 ps | func +32.9 and +14.6 ps; shift +415.0 and +16.0 ps | func +66.8 and +14.2 ps; shift +460.7 and +16.2 ps | func +26.7 and +14.2 ps; shift +460.7 and +16.2 ps | `make flat-timing`, `make -f timing.mk flat-timing-880`, `make flat-timing-refresh`, `make flat-timing-spares`, `make flat-timing-fixes`, `make flat-timing-fixes-850` (run record Flat timing) | met |
| Clock balance: ingress against channel alone; partitions and cfg_clk against the top's clk registers; SRAMs | 8 ps; 30 ps; SRAM no more than 8 ps early | +7.7 ps; -6.9 to +15.2 ps; SRAMs 16.1 ps or more after | +7.6 ps; -7.0 to +15.2 ps; SRAMs 16.1 ps or more after | +7.5 ps; -7.0 to +15.3 ps; SRAMs 16.1 ps or more after | +7.5 ps; -7.0 to +15.3 ps; SRAMs 16.1 ps or more after | +1.7 ps; -12.9 to +17.8 ps; SRAMs 17.0 ps or more after, as 1.3 within 0.1 ps | +1.7 ps; -12.9 to +17.8 ps; SRAMs 17.0 ps or more after | the 880 MHz column's, from the same layouts: +8.6 ps, over the limit | +8.6 ps, over the limit; -3.0 to +8.7 ps; SRAMs 15.4 ps or more after | `make -f timing.mk clock-tree` (run record Clock tree insertion and skew), at SS and FF | met to release 1.4, (a) by 0.3 ps; release 1.5's ingress is 8.6 ps after the channel alone, over the 8 ps |
| Port budgets (request 50%, DFI 40%, completion 45%, AXI 40% of cfg_clk) | as stated | held by the constraints | the same shares of the shorter periods | the revision's | the revision's | the revision's | the revision's | the frozen design's | the revision's | sign-off sdc and slack checks | met |
| ECO changes per level | at most 3% of instances, flops, floorplan and pins frozen |  | channel 1.41%, ingress 1.83%, top 2.58% | refresh change: channel 2.90% (483 added, 151 removed, 109 resized) | no cell of 1.1 moved, removed or resized; spares and decap only | metal only: 29 spares joined, no cell added, moved, removed or resized, 79 nets routed again; masks V1 to V6 and M2 to M7 change | a new netlist of every level; its 880 MHz rounds changed 1.51%, 1.94% and 2.73%, without the 3% limit | release 1.5's die | a new netlist of every level; its 880 MHz rounds changed 1.30%, 1.94% and 2.15%, without the 3% limit | `eco_1.txt` of each round, `check_targets.py --revision 880`, sign-off frozen check | met |
| Equivalence of each ECO netlist with the frozen RTL | proved |  | all three equivalent | channel proved equal to the patched RTL; ingress and top unchanged | all three levels proved equal to their RTL | top proved equal to the patched RTL; partitions 1.3's | all three proved equal to the gated RTL; each gated unit in lockstep with its released form | release 1.5's netlists, proved equal to the mended RTL | all three proved equal to the mended RTL | `make equiv-eco-<level>`, sign-off equiv and rtl | met |
| SLVT share of cells | at most 35% | 2.4% channel, 1.1% ingress, 14.3% top | 2.4%, 1.1%, 13.4% | 2.5%, 1.1%, 13.4% | no spare is SLVT | 3.3%, 1.2%, 11.3% | 3.3%, 1.2%, 11.3% | 3.0%, 1.4%, 10.8% | 3.0%, 1.4%, 10.8% | `make check-targets` | met |
| Outline | about 2:1 | 324.4 x 170.6 um (1.90:1), 55,361 um2 | the same | the same | the same | 1.3's | the same, with 1.2's pins | the frozen outline | the frozen outline | top layout | met |
| Partition utilization at the start | 52% | 51.2% channel, 52.3% ingress (56.0% and 56.2% placed) | the same floorplan (56.3% and 56.6% placed) | the same floorplan | the same floorplan (57.5% and 57.3% placed) | 1.3's | 1.2's outline (53.1% and 53.0% at the floorplan, 59.2% and 58.6% placed) | release 1.5's | the frozen outline (54.8% and 55.2% at the floorplan, over the check's 55% at the ingress; 60.9% and 60.7% placed) | floorplan check | met to release 1.4; release 1.5's ingress starts at 55.2%, over the check's bound of 55% |
| Plain channels between partitions | at most 12 um | at most 12 um | the same | the same | the same | the same | the same | the same | the same | `make check-targets` | met |
| Routing layers, every third M7 track reserved | M1-M6 partitions, M1-M7 top | as stated, no wire on a reserved track | the same | the same | the same | the same | the same | the same | the same | sign-off routing, `make check-targets` | met |
| Static IR drop (1.5% partition plus 1.5% top) | 3% per rail | channel 1.29%, ingress 0.45%, top 0.60% | channel 1.32%, ingress 0.45%, top 0.61% | channel 1.32%, top 0.61% | channel 1.32%, ingress 0.46%, top 0.61% | channel 1.32%, ingress 0.46%, top 0.56% | channel 1.32%, ingress 0.46%, top 0.56% | channel 1.29%, ingress 0.45%, top 0.56% | channel 1.32%, ingress 0.46%, top 0.57% | whole sign-off of each level | met |
| DRC and LVS | clean | clean at every level | clean at every level | clean | clean | clean | clean | clean | clean | whole sign-off of each level | met |
| Hit latency, request port to first DFI command | at most 7 cycles | 5 cycles | 5 cycles | 5 cycles (goal 5) | 5 cycles (goal 5) | 5 cycles (goal 5) | 5 cycles (goal 5) | 5 cycles (goal 5), as release 1.5 | 5 cycles (goal 5), also beside a full channel and with requests following it; a hit to a channel whose requests still enter can be later (Design review, F9) | `+test=hit_latency` | met |
| Streaming throughput per channel, refresh on | at least 27 of 32 | 28.15 (least channel) | the same RTL | 28.40 (goal 28.4) | 28.40 (goal 28.4) | 28.40 (goal 28.4) | 28.40 (goal 28.4) | 28.69 (goal 28.4) | 28.69 (goal 28.4) | `+test=stream_workload` | met (27); release 1.5 also meets its own goal of 28.4 |
| Size | about 116,000 cells | 109,402 cells over all levels; 128,426 placed with buffers and taps | 130,114 placed (4 x 25,624 channel, 17,905 ingress, 9,713 top) | 131,446 placed (4 x 25,957 channel) | 4 x 26,339 channel, 18,289 ingress, 10,048 top placed | 1.3's placed cells | 4 x 27,337 channel, 18,646 ingress, 9,996 top placed | release 1.5's | 4 x 28,267 channel, 19,610 ingress, 10,703 top placed | sign-off size and placement | within the estimate |
| Testbench coverage | 90% lines and branches | 100% lines, 98.2% branches | the same RTL | channel 100% lines and branches, top 100% and 98.2% | as 1.1 | top 100% lines, 98.3% branches | channel and ingress 100% lines and branches, top 100% and 98.3% | channel and ingress 100% lines and branches, top 100% lines, 98.5% branches | channel and ingress 100% lines and branches, top 100% lines, 98.5% branches | sign-off coverage | met |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | channel 27, 18; ingress 26, 18; top 27, 17 | the same draws | channel 27, 18; top 27, 17 | channel 27, 18; ingress 26, 18; top 27, 17 | top 28, 17 (the draw of 1.3) | channel 27, 16; ingress 27, 18; top 28, 17 | channel 26, 15; ingress 27, 18; top 27, 17 (the draws of 1.5) | channel 26, 15; ingress 27, 18; top 27, 17 | sign-off mutants | met |
| Standard-cell power, streaming workload at 880 MHz, TT (estimate) | a tenth below release 1.2 (goals 6.649, 13.847 and 41.484 mW with the SRAMs) | | | | channel 7.255, ingress 14.830, top 45.005 mW (cells 3.55, 4.83 and 20.2 mW) | top 40.334 mW (goal 41.484), partitions 1.3's | channel 6.374, ingress 13.662, top 40.334 mW (cells -24.8%, -24.2% and -23.1%) | at 850 MHz: channel 6.237, ingress 13.467, top 39.55 mW | channel 6.408, ingress 13.755, top 40.564 mW | sign-off power and goals; run record Power recovery with clock gates | met |
| Watermark limit and ID of release 1.4 | min(WM_HIGH, 29), min(WM_LOW, 28), ID 0x5343_4802 | | | | | | every value 24 to 63 and three writes in mid-traffic pass; the test fails on 1.3's RTL and on four wrong limits | limit kept; ID 0x5343_4803 | limit kept; ID 0x5343_4803 | `+test=watermarks`, `make metal-bench-cases` | met |
| SIGNOFF PASS at every level | every level | sch_channel, sch_ingress, sch_top | sch_channel_880, sch_ingress_880, sch_top_880 | sch_channel_refresh, sch_top_refresh (ingress: sch_ingress_880) | sch_channel_spares, sch_ingress_spares, sch_top_spares | sch_top_metal, with sch_channel_power and sch_ingress_power | sch_channel_power, sch_ingress_power, sch_top_power | sch_channel_fixes_850, sch_ingress_fixes_850, sch_top_fixes_850 | sch_channel_fixes, sch_ingress_fixes, sch_top_fixes | whole sign-off runs | met |

## What is closed and what is open

Closed: the RTL of every unit at full size (queue depth 29, the nearest to
the channel's cell estimate), the self-checking testbench and its twelve
runs, the reference model and both protocol models, layout of every level to
a merged GDS with no router violation, DRC and LVS, timing in both modes at
both corners, flat timing across the hierarchy, clock balance, IR drop, the
project's own checks (four-state reset simulation, scan shift through every
chain, and the targets above, each seen to fail on a bad input), and the
880 MHz revision by one ECO round on each level. The RTL is frozen at commit
`7eb73e2`, and the outline at 324.4 x 170.6 um, which the limits of every
level hold as a ceiling on die area. The revision's clock periods are held by
goals of its sign-off configurations (run record Clock periods of the 880 MHz
revision). The resets are tested at their minimum lengths in every cycle of
the register paths between the clocks and from random start states (run
record Reset tests across the clock domains). `make handoff` builds the
hand-off package of both revisions and of release 1.5 (those of releases 1.1
to 1.4 at their commits), and the Integration notes describe it. Release 1.1 replaces the channel's refresh interval
counter by per-bank phases as a functional ECO on the revision's routed
channel: the rule was specified first and reviewed, the testbench's
refresh checks were rewritten from it and each was seen to fail on a wrong
rule, and the routed netlist is proved equal to the patched RTL (run record
Staggered refresh).

Release 1.2 adds the ECO reserve and decap to every level of release 1.1 as
an ECO on the base layers (run record ECO reserve and decap): the reserve is
specified first (Specification, ECO reserve), its reach is derived from the
kit's tables, a review of its first plan found seven faults (Design review,
E1 to E7), and the plan was changed for five of them. No cell of release 1.1
moved, every routed netlist is proved equal to its RTL, and the reserve
check holds each level to the plan and fails on six bad inputs.

Release 1.3 puts clock gates on the channel's bank wait counters, refresh
debts and the rows of its dependency matrix, and on the ingress's done store
and free maps, chosen from a breakdown of release 1.2's power (run record
Power breakdown of release 1.2). The change was specified and reviewed first
(Specification, Power recovery; Design review, P1 to P8), is a patch on a
copy of the refresh change's sources, and every level was laid out again on
release 1.2's outline and pins, with its own 880 MHz round and the reserve
of release 1.2's plan. Each netlist is proved equal to the gated RTL, each
gated unit runs in lockstep with its released form, and the power goals are
met with 24% less standard-cell power at every level.

Release 1.4 limits the watermarks that the channels apply to the queue
depth and sets `ID` to 0x5343_4802 as the first metal-only change made with
the reserve (run record Metal-only ECO of release 1.4). The rule was
specified and reviewed first (Design review, W1 to W7), the testbench's new
test fails on release 1.3's RTL and on four wrong limits, and a stage on
release 1.3's routed top joins 29 spares found by query and routes only the
changed nets: no cell moved, only wire and via masks differ (the M1 mask
is unchanged), the netlist is proved equal to the patched RTL, and setup,
hold, flat timing, clock balance, IR drop and power are those of release
1.3. One `make signoff` from a fresh clone of commit `8a1f117` with an
empty build folder gave SIGNOFF PASS with `--release` at all fifteen
configurations of 1.0 to 1.4, with every DEF as in the earlier builds, and
the project's own checks passed on the netlists of every release (run
record Release 1.4 build).

Release 1.5 mends seven defects of the scheduler, each with a test that
fails on release 1.4's RTL with its own message and passes on 1.5's (run
record Release 1.5): lost refreshes, a starved owner at a turn, late startup
refreshes, head-of-line blocking in the ingress, two early turns and a
lifted starved mark. The rules were stated first in the Interface and the
Scheduling rules, with twelve more that a tester had to guess, and a review
found seven faults in them (Design review, F1 to F7), settled in the
documents. The mends left the streaming figure at 28.37, because each
enqueue held every first burst of its channel for a cycle and one channel's
queue stayed full. The read for a first burst now goes ahead of the
enqueue's payload write, which waits in one of two registers, and the figure
is 28.69. That change was reviewed as well (Design review, F8 to F12) and is
checked by a payload model of every pick order (`make model-fixes`). Every
level is laid out again on the frozen outline and pins with its own 880 MHz
round and reserve, and each netlist is proved equal to the patched RTL. The
three configurations at 880 MHz pass sign-off with `--release`, with setup
at SS of +19.2, +36.6 and +26.7 ps, hold at FF of +14.2, +16.3 and +20.2 ps
and 40.56 mW at the top, and so do the three at 850 MHz, which make the die
the 850 MHz revision as well (setup +33.2, +66.8 and +66.8 ps, the same
hold, 39.55 mW). The project's own checks passed on both (four-state reset,
scan shift through every chain, flat timing at each clock, clock balance in
the top, and each new test failing on release 1.4's RTL, and six of them on
release 1.0's) but two items: the ingress's utilization at the floorplan,
55.2% against the check's 49 to 55%, because the frozen outline holds the
larger ingress, and the ingress's mean register arrival 8.6 ps after the
channel's, each level alone, against 8 ps, because its root is padded in
whole buffers of about 20 ps. Both stand in `signoff/pending`.

Open and weak points:

- Release 1.5's ingress starts at 55.2% utilization on the frozen outline,
  over the floorplan check's bound of 55% around the specification's 52%,
  because the mended input buffer adds about 1,100 instances; it stands in
  `signoff/pending`.
- Release 1.5's ingress, laid out alone, has its mean register clock arrival
  8.6 ps after the channel's at SS, over the clock balance check's 8 ps. Its
  root is padded toward the channel's insertion in whole buffers of about
  20 ps, and one buffer overshot. In the top every partition lies within
  -3.0 to +8.7 ps of the top's registers, and timing passes at every level
  and flat. It stands in `signoff/pending`.
- Release 1.5's supported `T_REFI` also rests on a second bound, `T_RAS` +
  `T_RP` + `T_RFCPB` + `T_RCD` + `T_FAW` + 4 x S (Design review, F1 and F2),
  derived from one forced bank's sequence and not proved. The `refresh_floor`
  test passes at that bound in five settings with the row timings up to
  their maxima, and scratch runs still passed 20 cycles below it in three
  of them, so the runs show the bound holding, not how tight it is.
- The DRAM checker judges a forced bank's readiness with the lower of the
  old and new value while a timing register changes, so a write of `T_RP` or
  `T_RFCPB` while a forced bank waits can be reported as an order error that
  the rules allow. The `refresh_floor` test writes its registers while
  `rst_n` holds the channels to avoid this, and the `ordering` and
  `watermarks` tests write `T_RP` in traffic and pass.
- The hit latency of 5 cycles holds in a channel with no request queued or
  on its way, whatever follows the hit; a hit to a channel whose requests
  are still entering can start later (8 cycles in the review's case, Design
  review, F9). Whether a channel so fed is idle in the requirement's sense
  is not settled.
- Release 1.5's mutant draws meet the bars (channel 26 of 30 and 15 of 20),
  but their survivors are not all argued. Channel survivor 100 changes bit
  4 of the five-bit owed count, which no test drives to 16 or more, and
  survivor 23 takes the phase's direction out of the hit and miss summaries
  that steer the PREs, which changes only when rows are closed. Survivor 91
  rewrites the younger waiting write's slot in cycles where that write is
  moved up anyway, since no read follows two waiting writes, and cannot be
  seen. The list of each level is in the run record Release 1.5.
- No directed test writes `REF_POSTPONE` or `CTRL.refresh_enable` during a
  refresh hold (F4) or meets a forced PRE with a turnaround's early REFpb
  (F5); the DRAM checker's order rule covers both in every run.
- The testbench's turn checks catch turns that the rules do not allow, not a
  due turn that fails to come, and need `BATCH_MAX` at 255; the `fairness`
  test holds a waiting read to `BATCH_MAX` + 50 WR commands, one above the
  113 that the defaults can give.
- The pick-pipeline Murphi model keeps release 1.1's refresh order, and the
  link model has no input buffer; the reference model follows release 1.5.
- Releases 1.1 to 1.4 keep the seven defects (1.0 and the revision all but
  the late startup refresh), as their release notes say. Releases 1.0 to 1.4
  also hold a row hit to an idle channel a cycle for each request that
  enters the channel behind it (9 cycles with four such requests, against
  the requirement's 7).

- Release 1.4's frozen table does not hold M1, because sign-off counts each
  new VIA12 on a cell pin as new M1, although the merged M1 mask is
  unchanged.
- Channel survivors 104 and 107 of release 1.3's mutant draw reach the
  channel's ports, and the testbench misses them; each fails a lockstep case
  at the bank. Six survivors rest on arguments read from the RTL, and three
  on proofs at the bank (`make power-bank-proofs`) that assume two rules of
  the row picker, which are not proved (run record Mutant survivors).

- The power goals of release 1.3 were derived with the SRAMs' Liberty power
  counted as standard-cell power, so they ask for 17 to 20% rather than a
  tenth. Every power figure is an estimate.
- The lockstep runs of the gated units hold `scan_en` at 0 and have no cell
  timing.
- The ingress's setup at 880 MHz fell from +42.3 to +32.9 ps. The new worst
  path, the launch buffer's free count, is the same logic as in 1.2, whose
  850 MHz flow had sized it in SLVT and LVT cells. The new layout's repair
  left it in RVT once it met its margin (run record Power recovery with
  clock gates).

- At the top 1,919 cells lie where no spare cluster may stand within reach,
  the reserve serves only fixes off the critical paths, and a spare flop's
  clock leaf and reset are the fix's own care (Design review, E1 to E7).
  Port cells stand deeper than the 3 um edge keep-out, up to 24.5 um at the
  top, so clusters may stand among them. No metal-only fix has been tried on
  the 1.2 databases.
- The 1.2 ingress is signed off with the refresh change's channels and
  testbench around it, from a design description of its own
  (`designs/sch_ingress_refresh.json`) that no locked copy covers, because
  no locked description gives the ingress release 1.1's function.

- The ingress's mean clock arrival is 7.7 ps after the channel's, against a
  limit of 8 ps (run record Clock tree insertion and skew). The top's
  whole-buffer adjustment also leaves `u_channel1` 15.2 ps after the top's
  own registers.
- Hold at 850 MHz is 8.6 to 11 ps at sign-off. The revision's round widened
  it to 14.5 to 19.8 ps, mostly on scan-chain inputs.
- In the channel, the revision's setup is bound by `cfg_*` input paths at
  65% of the period through hold buffers, which neither the round nor the
  refresh change could shorten without breaking hold.
- Release 1.0 keeps one refresh interval for all 16 banks of a channel,
  which costs about 2.5% of the streaming workload against 1.6% in version
  1.1 (run record Staggered refresh). Its databases stay as released.
- Survivors of the mutant draws that no legal stimulus shows at the ports are
  listed with the argument for each in the run record
  [Mutant survivors](runs/mutants.rst); the ingress sits exactly at the bar
  of 26 of 30. The arguments were read from the RTL and not proved.
- The hand-off SDCs miss the flow's worst output paths by up to 12.8 ps, the
  flow's clock reconvergence credit, which a virtual clock cannot earn, and
  at FF in the revisions miss the project's constraints by 10.4 to 29.9 ps,
  the spread of the reference register's early and late arrival. All the
  misses are pessimistic. `make check-handoff-sdc` fails on them and lists
  them, 31 of 144 comparisons in the release 1.4 build, five of them in
  `rev880_1.4`, with the figures of `rev880_1.3` (run records Self-contained
  constraints for the hand-off and Release 1.4 build). The comparisons of
  `rev880_1.5` and `rev850_1.5` alone were run in the build of the 850 MHz
  revision: 5 of 24 miss in each, all pessimistic, the most by 35.7 ps at
  the ingress's `scan_out[2]` at SS in `rev850_1.5`. The flow timed release
  1.5's reserve stage at 880 MHz alone, so `rev850_1.5` is compared with
  the project's constraints and not with a flow report.
- The pick-pipeline model of the refresh change takes about 3.5 to 4 minutes
  of its 5, and covers one interval of four phases without register writes.
- In releases 1.1 to 1.4 the smallest supported `T_REFI` (192 cycles) rests
  on the row slot taking forced banks lowest number first, and no run goes
  below 200 cycles.
- SRAM timing and power rest on typical-only views and are estimates.

`signoff/pending` lists two items of release 1.5's die, which hold at both
revisions: the ingress's utilization at the floorplan and its clock arrival
against the channel's, both targets of the project's own checks and not of
sign-off. Releases 1.0 to 1.4 have none.
The hand-off SDC comparison is a check of the hand-off package, not a
sign-off target, and its misses are listed above and in the release notes.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the testbench on each level through the sign-off command's bench,
with coverage and mutants, release 1.5's bench on its patched copy of the
sources at both revisions' clocks (its coverage and mutants run in `make
signoff`), synthesizes and
places the channel and proves the placed netlist equal to the RTL, runs the
early sign-off on every level, and holds the placed channel to the floorplan
and scan targets. Other targets:

| Command | What it does |
|---|---|
| `make synth` | synthesis of every level into `build/<level>/synth/` |
| `make equiv` | equivalence of each synthesized netlist with its RTL |
| `make -f tools/layout.mk layout` | floorplan to merged GDS for every level |
| `make -j3 SIGNOFF_CORES=5 signoff` | every level from a clean checkout to GDS, the 880 MHz ECO round and release 1.5, the whole sign-off of all twelve configurations (three side by side, each on `SIGNOFF_CORES` cores), then the project's own checks on the netlists of 1.0 and its revision and on release 1.5's at both clocks |
| `make eco`, `make equiv-eco-<level>` | the 880 MHz ECO round of every level, and equivalence of its netlists |
| `make fixes`, `make equiv-fixes`, `make signoff-fixes`, `make signoff-fixes-850` | release 1.5: release 1.4's sources with the mending patch, every level laid out again on the frozen outline with its round and reserve, the proofs, and the sign-off at 880 and at 850 MHz |
| `make fixes-bench-cases`, `make fixes-bench-cases-1.0` | each new test of release 1.5 on release 1.4's RTL, and six of them on release 1.0's, where each must fail with its own message |
| `make signoff-checks-fixes`, `make signoff-checks-fixes-850`, `make spare-map-1.5` | the project's own checks on the 1.5 netlists at 880 and at 850 MHz; the spare map |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists with and without supplies, SPEF, self-contained SDCs, budgets, ECO record and manifest of `rev850`, `rev880`, `rev880_1.5` and `rev850_1.5` in `build/handoff/` |
| `make check-handoff-sdc` | reads each hand-off SDC on the package's files alone and compares its worst paths with the flow's report |
| `make -f timing.mk flat-timing clock-tree` | flat timing and the clock-balance check on the sign-off outputs (`-880` for the revision) |
| `make excerpts` | the report excerpts `runs/signoff-<configuration>.txt` from the reports of the last `make signoff` |
| `make model` | the reference model and the two protocol models (outside CI) |
| `make model-fixes` | release 1.5's reference model, pick model and payload model, with the payload model's two planted faults (outside CI) |
| `make xprop`, `make scan-shift`, `make check-targets` | the project's own checks |

Releases 1.1 to 1.4 are built, signed off and packaged at their own commits,
and none of their stages is part of this build or of CI: release 1.1 at
`c37cea3`, 1.2 at `c977daf`, 1.3 at `4c391c9` and 1.4 at `ff2b4fa`, where
`make -j4 SIGNOFF_CORES=4 signoff` and `make handoff` rebuild them. Their
make includes (`refresh.mk`, `spares.mk`, `gating.mk`, `power.mk`,
`metal.mk`, `tests/power/lockstep.mk`, `tests/proofs/proofs.mk`) and their
stage scripts (`eco/refresh.tcl`, `eco/carry_scan.py`, `eco/metal.tcl`,
`eco/metal_fix.tcl`, `scripts/power_breakdown.py`, `scripts/mask_list.py`,
`scripts/spare_use.py`) stay in the tree for that purpose. Release 1.5 still
applies their patches to reach release 1.4's sources, and still uses the 880
MHz round and the reserve stage of 1.2.

`build/` is made as a plain folder when it is missing. The project needs the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator,
KLayout, ImageMagick (for the README picture), the sign-off command
`signoff` (version 1.6d), and the synthesis,
layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst)
lists with their versions and the steps that each runs.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, memories, clocks, resets, floorplan, power, budgets |
| [doc/interface.rst](doc/interface.rst) | every port and register, link rules, address map, hit latency |
| [doc/scheduling.rst](doc/scheduling.rst) | what a channel may issue, and the channel pipeline |
| [doc/budgets.rst](doc/budgets.rst) | derivation of the partition port budgets and the revision margin |
| [doc/integration.rst](doc/integration.rst) | integration notes for the chip |
| [doc/release_notes.rst](doc/release_notes.rst) | versions 1.5 to 1.0: what is signed off, the project's own checks, open weaknesses |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the runs that cover them |
| [model/README.rst](model/README.rst) | the reference model and the two protocol models |
| [runs/](runs/) | the run table and a record of each run that decided something |
