Sizing from the first synthesis
===============================

The tracked-die count ``NUM_DIES`` sizes the packers' credit tables, the routing table and the barrier's tracking table. It was set from the first synthesis of the full design, so that the block comes nearest 80,000 placed cells. Synthesis used the SS corner at 740 ps with LVT, RVT and SLVT cells, as ``make synth`` runs it.

=========  ============  ==========  ===============  ==============================
NUM_DIES   Cells         Registers   Area (um2)       Ideal-clock slack (ps)
=========  ============  ==========  ===============  ==============================
64         94,596        25,466      25,824           -201
48         86,969        23,388      24,392           -199
32         73,836        21,308      22,777           -97
=========  ============  ==========  ===============  ==============================

Areas include the 16 macros (11,008 um2). Slack is the synthesis tool's own figure with ideal clocks and wires by fan-out, before any repair.

At 64 the design would place well over 100,000 cells once scan, the clock tree and repair are added, so ``NUM_DIES`` is 32. Scan stitching, the clock tree, hold and timing repair typically add 5 to 10% to the synthesized count, which puts 32 nearest 80,000 placed cells. The first placement at 32 (run 4 in the table of runs) holds 82,582 placed cells, taps, fill and macros aside, so 32 stays.

The architecture's estimate of 65,000 cells at 64 dies was low mainly because every wide data register carries a synchronous reset and the barrier table updates every entry in place, each with its own adder, so that four same-cycle arrivals finish in one cycle.
