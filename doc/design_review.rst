Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row below is a fault that a case
showed, with its severity, the fix that is now in the specification, and the
test or run that covers it. Rows D1 to D5 came from a second reading of the
plan, after the specification was first written, D6 from the reference
model, and D7 from reading the RTL. Rows C1 to C6 came from a reading of
the closed layouts and their records after the RTL was frozen, and E1 is
the first change after release 1.0 was handed over. Rows A1 to A9 came from
a reading of release 2.0's floorplan and clocking (specification, Release
2.0) by a reviewer who had no part in it, rows S1 to S5 from a reading
of release 2.1's job (specification, Release 2.1) in the same way, rows
M1 to M8 from a reading of release 2.2's job (specification, Release 2.2),
rows G1 to G8 from a reading of the first part of release 3.0, the
1.25 GHz grade (specification, Release 3.0), before its work started, and
rows X1 to X5 from a reading of release 2.3's finished change and its
records (specification, Release 2.3) before its release. The bench runs named
here are the eleven runs of tb/iqe_tb.sv (see tb/README.rst), twelve in
release 1.1; all of them pass, and the sign-off runs named are recorded in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With pipelines of "3 stages at most", the channel next to the notch
       could use one output stage and channel 0 three. A phase step, a
       profile swap and the markers would then reach the DAC pins up to two
       cycles apart between channels.
     - serious
     - Every channel has exactly three input and three output registers, and
       the strobe and the broadcast have equal depth to every channel.
     - Bench ``align`` and ``workload`` (eight equal latencies, one phase
       step and one swap in the same cycle at all eight ports).
   * - R2
     - Channel enable gates the data-path clock. A channel disabled while
       streaming held ``out_tvalid`` high with a frozen pair, and after
       re-enable at delay 255 replayed stale pairs as valid.
     - serious
     - The output register and its valid bit are never gated and are zero
       while disabled. The line refills after enable before any valid pair.
     - Bench ``disable`` at delays 0 and 255.
   * - R3
     - ``tvalid`` kept in the memory word alone: after a reset in mid-traffic
       at delay 200, or at power-up, old or unwritten words came out as
       valid, or as X.
     - serious
     - A count of words written since reset or enable forces valid and data
       to zero until the line holds the words that the delay reads.
     - Bench ``delays`` and ``rst_dsp``; four-state reset simulation
       (``out_tvalid`` known).
   * - R4
     - Toggle handshake with one domain reset alone: a clk_ring reset
       returned REQ to 0 and the clk_dsp side took a transfer nobody made; a
       clk_dsp reset during a commit made ACK equal REQ and the ring
       reported a write that never happened.
     - serious
     - Either raw reset clears both ends of every crossing, through the two
       cross resets. COMMIT is refused while the clk_dsp side is in reset,
       and each node sends its settings again when its crossing leaves reset.
     - Bench ``rst_dsp``, ``rst_ring``, ``rst_both`` and ``rst_xfer`` (a
       reset in each cycle of a transfer, then a read-back).
   * - R5
     - Synchronous resets behind clock gates: a gated register whose enable
       is 0 during reset never sees an edge and stays X, and so does
       ``out_tvalid`` behind the channel gate.
     - serious
     - Every gate's enable is ORed with its domain's reset, and each reset
       lasts 80 ns, far longer than a gate's latency plus the deepest gated
       pipeline.
     - Four-state reset simulation; gate-level simulation from random starts.
   * - R6
     - "Read first, write waits" on the single-port profile memory: strobes
       every cycle starved a committed write, and the next ring frame then
       rewrote the buffer's address, so the memory got the data at another
       address.
     - serious
     - The write is copied into a clk_dsp holding register and written at
       the first edge with no accepted load. Loads must be two cycles apart
       (a closer strobe is ignored), so a write waits one cycle at most.
       Buffer writes are refused while BUSY.
     - Bench ``profiles`` (strobes every second cycle during writes, a write
       to the profile being loaded, a read-back of every written profile).
   * - R7
     - A shaping loop with a single three-input add drops the 2^-2k term of
       the squared pole, so at k = 1 the pole became 0 instead of 0.25 a
       pair; two chained adds need about 1.14 ns.
     - minor
     - Exact look-ahead loop as a four-operand carry-save add with one
       carry-propagate add; K from 1 to 15 in a static register.
     - Bench ``shaping`` at K = 1, 2 and 15; placed timing of the loop.
   * - R8
     - The plan's 54% utilization included 15% of growth, so the partition
       would have started near 50%.
     - minor
     - Utilization is cells and macros over the core on the synthesized
       netlist at the floorplan, and the partition is sized to 54% there.
     - scripts/check_floorplan.py in CI.
   * - R9
     - A flow SDC that holds ``scan_en`` at 1 stops the clock at every gate
       in the timer, so shift paths behind gates get no hold repair.
     - minor
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free; only the
       sign-off modes hold them by case analysis.
     - Sign-off timing in mode ``shift`` at the fast corner.
   * - R10
     - The cell ceilings (54,000 and 28,000) with the size check's factor of
       1.5 let a netlist three times the planned size pass.
     - raised as serious
     - No change. The ceiling is twice each level's estimate, because
       synthesis settings alone move the count by half. The planned size is
       held by choosing TAPS at the first synthesis and reporting each
       level's count against its estimate in every run record.
     - Cell counts for TAPS = 2 and 3 in runs/.
   * - D1
     - The partition had only ``rst_dsp_n`` and ``rst_ring_n``. A clk_dsp
       reset alone either also cleared the ring registers (so the resend
       carried defaults) or left the ring end's REQ at 1 while the clk_dsp
       end restarted at 0, which took a transfer nobody made.
     - serious
     - Two more partition inputs, ``rst_cross_dsp_n`` and
       ``rst_cross_ring_n``, low while either raw reset is low, clear only
       the crossings. The domain resets keep their own state.
     - Bench ``rst_dsp`` and ``rst_xfer``.
   * - D2
     - On re-enable, the pairs frozen in the filter and rotator behind the
       gate moved out with ``out_tvalid`` = 1, rotated by the present angle.
     - serious
     - The valid bits of P2 to P11 are cleared while the channel is disabled,
       and the gate stays open for 16 cycles after the disable so the path
       holds zeros.
     - Bench ``disable``.
   * - D3
     - With ``tvalid`` taken from the count alone, a one-pair gap at delay
       200 vanished; taken from the present input it marked a pair 100
       cycles too old.
     - serious
     - ``tvalid`` is stored as bit 48 of the memory word, delayed exactly
       with its pair, and ANDed with the count's fill flag.
     - Bench ``delays`` (a gap at delay 200).
   * - D4
     - A clk_dsp reset could lose a committed profile write, or, if the
       buffer were resent unconditionally, write a half-filled buffer.
     - serious
     - BUSY stays in the clk_ring domain, cleared only by the acknowledge
       sent after the memory write or by a ring reset. The buffer is sent
       again after a clk_dsp reset only if BUSY is set, and buffer writes are
       refused while it is.
     - Bench ``rst_dsp`` (a committed write pending across the reset, and an
       uncommitted buffer).
   * - D5
     - A two's-complement noise word averages -0.5 LSB, so four of them
       average -2, and the shaping gain of 2^K turned that into a steady
       frequency offset of several times the noise at K = 15.
     - serious
     - Each word is centred as 2w + 1. The feed-forward terms round to
       nearest, and the loop's two floors have opposite signs, so the
       remaining bias is below one phase LSB per sample.
     - Bench ``shaping`` (mean frequency at zero offset).
   * - D6
     - With both ends of a transfer cleared by their own cross reset, a
       clk_dsp reset cleared ACK about 30 ns before the clk_ring end was
       reset. A transfer whose REQ had just toggled to 0 then looked
       acknowledged, BUSY fell, and a committed write was lost. Clearing the
       clk_dsp end later instead let a clk_ring reset's cleared REQ look like
       a new transfer to a running clk_dsp end.
     - serious
     - The ends are reset in order: the clk_dsp end follows the clk_ring
       end's UP flag through a synchronizer, and REQ is cleared one clk_ring
       edge after UP falls.
     - Bench ``rst_xfer`` (resets swept over both values of REQ) and
       ``rst_dsp``.
   * - D7
     - A settings write that lands while a transfer (a resend after a
       reset) is in flight changes the clk_ring registers that the transfer
       carries, so the data is not held still for the whole handshake.
     - minor
     - No change. The clk_dsp side copies the data three clk_dsp edges after
       REQ toggles, and five after it for the transfer at the end of a
       crossing's reset, so before the next clk_ring edge at any ratio of
       five or more; the interface states this ratio. The profile buffer is
       held by BUSY in any case.
     - Reasoning only; no test runs the clocks closer than 10:1.
   * - C1
     - The outline was not among the locked limits, so a later run could
       grow either level's die without any check failing.
     - minor
     - The limits carry a goal on ``die_area_um2`` for both levels (7,750
       um2 for the partition, 104,600 um2 for the top's bounding box, which
       both revisions share).
     - Every whole sign-off (r13).
   * - C2
     - Both sign-off modes held ``scan_en`` by case analysis, so its
       distribution from the north-edge pin to about 24,000 scan muxes in
       nine hardened blocks was timed by nothing that signs off. The flow
       gave it one 1 ns cycle at each level, which the two levels together
       could not meet.
     - serious
     - Mode ``shift`` leaves ``scan_en`` free with the specification's 4 ns
       at the top's pin. The rest of the shift cycle is split, 2.5 ns to
       the top and 3.5 ns to each partition (input delay 6.5 ns), and the
       flow uses the same delays with a 10 ns bound in place of its 1 ns
       clock. The crossings are listed for mode ``shift`` as well, since its
       capture paths are now timed.
     - Sign-off timing in mode ``shift`` at both levels and flat (r09).
   * - C3
     - The top's three clk_dsp chains held 1,322 flops and the partitions'
       751 to 755, so every pattern took 1,322 shift cycles where 816 would
       do. The top's shift check stood a one-flop stub in for each
       partition.
     - minor
     - The top's scan stage puts a slice of its clk_dsp flops, chosen by
       place, in front of each partition chain, so the longest chain holds
       816 flops. The shift check links the partition's routed netlist and
       shifts every chain at its full length.
     - ``make check-scan`` on both revisions, and the floorplan check's
       balance item (r10).
   * - C4
     - Revision B's clock tree needed a cluster diameter of its own, found
       by trial, and read 27.5 ps of port skew against 30 ps. Its flat setup
       was 21 ps below the top's own.
     - minor
     - The south row's DAC regions filled the 2.5 um of rows that revision B
       leaves beside the notch, so leaf buffers and lane inverters stood far
       away and these registers set the tree's latency. The regions now stop
       for 5 rows after every 15, and both revisions use the same clusters.
     - r11.
   * - C5
     - The DAC pins stood 0.1 um inside the notch's edges, and the top's
       abstract blocked the die on every layer, so a chip router honouring
       the LEF could reach none of them.
     - serious
     - After the router's last check, each pin shape on a notch edge is
       drawn out to that edge on its own layer, in the database, the GDS
       and the abstract.
     - The hand-off's own LEF check (r12).
   * - C6
     - The hand-off SDC sourced the sign-off command's Tcl procedures from a path
       of this machine, and the three SPEF files of a level were one file
       under three names.
     - minor
     - The hand-off SDC has every port delay as a number for each mode and
       corner, written in a timer session on the signed-off layout and
       checked there against the original. The folder holds the one SPEF
       that the sign-off extracted, named for its corner.
     - ``make handoff`` (r12).
   * - E1
     - The rotator saturated its results to -2048 .. +2047, and the chip's
       DAC lane negates Q for the inverted spectrum. An input pair of
       (-2048, 171) at zero phase gives I = -2048 in release 1.0, and
       (-171, -2048) gives Q = -2048, which the lane turns into -2048 again
       instead of +2048. A lone -2048 does not show it, since the angle at
       zero phase is (2047, 6) and the product rounds to -2047.
     - serious
     - Release 1.1 clamps every rotator result to -2047 .. +2047, as a
       patch of the RTL and an ECO of 16 cells on the routed partition; the
       tops keep their layouts.
     - Bench ``floor`` (all four results to -2048 and far below), the
       bench's check that no valid DAC word carries -2048, and the fault in
       the partition's release 1.1 sign-off that puts the old floor back
       (r14).
   * - A1
     - The top keeps release 1.x's M6 and M7 grid while each partition draws
       the same current from 15% less area. Scaled from release 1.x's
       1.16%, the top's own drop reaches 1.27% to 1.37%, over its 1.25%.
     - serious
     - The top's drop is read at sign-off on release 2.0's layouts, with
       the partition's own figures. It came out at 1.36% (VDD) in revision
       A, as the row foresaw. The cause was the run along the partitions'
       M5 straps to the next M6 crossing, so the fix is at M6, not M7: pairs
       of 0.288 um every 1.8 um (37% of M6, against 44% before) bring it to
       0.97% (VDD) and 1.13% (VSS) in both revisions.
     - The tops' release 2.0 sign-offs (r18, r19).
   * - A2
     - With every partition allowed 10 ps from the top's own mean arrival,
       flat timing's reference (the mean over all registers, 82% of them in
       partitions) can sit 8 ps earlier than the top's, so an input whose
       hold the flow repaired to +3 ps without the 15 ps margin reads -5 ps
       flat.
     - serious
     - The balance aims at zero, not at the limit: the partitions come out
       within about 7 ps of the top's mean on the flow's extraction, which
       holds flat timing's reference within a few ps of the top's. Flat hold
       at FF passes without the margin on every input group (+8.0 ps in
       revision A, +8.8 ps in revision B).
     - Flat timing at FF in both modes and both revisions (r17, r18, r19).
   * - A3
     - A partition that comes late cannot be mended by adding buffers at its
       clock pin, and a round that adds a buffer only when it helps leaves a
       partition at -2 ps alone; an estimate error of 14 ps then leaves it
       at +12 ps after routing.
     - serious
     - On placement estimates the balance may also move a partition's pin
       one buffer up the tree, alone or with a new buffer, and on extracted
       wires it may take out a buffer that it put in or swap it for another.
       It may give the tree buffer above the pin another cell, and the ECO
       may move the top's own clk_ring registers instead. clk_ring's tree
       has a cell every 60 um, so that no partition hangs on a long wire
       that leaves it late. On the routed top a tree buffer that drives a
       pin alone, within 10 um of it, may also take the balance buffers'
       cells, which brought revision B's u_channel_3 from -10.2 to -5.8 ps
       on clk_dsp at SS (r21). Where none of these brings a partition
       within the limit, the flat check fails.
     - Flat clock-balance figure (r17, r18, r19, r21).
   * - A4
     - The balance read only the slow corner, so a partition whose tree
       scales differently from the top's between the corners could be 0 ps
       off at SS and 10 ps off at FF.
     - minor
     - Each change is judged by the worse of the two corners' offsets, with
       the partition's insertion figures of both corners.
     - Flat clock-balance figure at SS and FF (r17, r18).
   * - A5
     - Counting the memories' blockage, the average routing demand is 27%
       of the supply, not 22%, and nothing judges the adder trees' hot spot
       before the route stage, which CI does not run.
     - minor
     - The figures are corrected. The route stage stops on any overflow of
       the global route, and the congestion map of the partition is read at
       that stage; CI runs the flow through placement as for release 1.x.
     - Congestion map and global route of the partition (r16).
   * - A6
     - The specification's starting utilization is 54%, and release 2.0
       starts at 63.7%.
     - minor
     - Release 2.0 leaves that figure on purpose, since it exists to
       recover the area; release 1.x keeps 54%. The floorplan check holds
       each release to its own figure.
     - scripts/check_floorplan.py ``--release 2.0`` in CI.
   * - A7
     - Figures of the first text were wrong: the partition has 189 signal
       pins, not 191; 87.48 um is 324 rows; 13 strap pairs replace 15.
     - minor
     - Corrected; the partition's drop comes to about 0.52%.
     - Specification, Release 2.0.
   * - A8
     - Beside R8: release 2.0's utilization is not the one the partition is
       sized by. The die is sized by its area goal and the profile memory's
       height, and the utilization follows (63.7% at the floorplan).
     - minor
     - The flow sizes the die to 6,580 um2 at most and aims at no
       utilization; the floorplan check holds the die to the goal and the
       utilization to 64% +- 1.
     - scripts/check_floorplan.py ``--release 2.0`` in CI.
   * - A9
     - Beside R10: with the same netlist on a smaller die, a larger netlist
       would no longer fit, and nothing would say so before placement.
     - minor
     - The netlist is release 1.1's, unchanged. The floorplan check's
       utilization band (64% +- 1) fails a netlist that grows by more than
       about 80 um2.
     - scripts/check_floorplan.py ``--release 2.0`` in CI.
   * - S1
     - Listing spare gates and tie cells under the [frozen] exceptions fails
       the check, since placement compares only the start's cells and logic
       only registers, macros and outputs, so those entries match no change.
       One reason per entry cannot be written either, as the table has one.
     - serious
     - Only what the check reports is listed: the spare registers (logic,
       clock_tree) and revision A's removed hold buffers (placement). The
       reason stands in the table's one reason, with a comment above each
       entry, and a goal on cells_added holds the spare and tie count.
     - [frozen] and the cells_added goal in the three release 2.1
       sign-offs (r24).
   * - S2
     - A spare register with a tied clock passes the sign-off, but the
       project's flat timing fails every mode on an unclocked register, and
       the floorplan check counts every scan flop as one that must be on a
       chain.
     - serious
     - The project's checks list the ``spare_`` registers with a tied clock
       by name and count, and still fail on any other register that is
       unclocked or off a chain.
     - Flat timing and floorplan checks of release 2.1, both modes and
       revisions (r24).
   * - S3
     - A hold floor of +8.0 ps set in flat timing alone leaves about +6 ps in
       the top's own sign-off, which counts input delays from the mean of
       the top's own registers, while flat timing counts them from a mean
       that the partitions dominate.
     - serious
     - The +8.0 ps floor holds in revision A's own sign-off in both modes
       and in flat timing.
     - Revision A's release 2.1 sign-off and flat timing at FF: the 64
       trimmed ends hold by +30.6 and +32.3 ps (r23).
   * - S4
     - "No setup below release 2.0's" and "balance as before" had no
       tolerance, while the ECO router moves clock wires next to the nets
       it routes (release 1.1's sixteen cells moved the partition's views by
       up to 1.8 ps), and revision B's balance had 1.1 ps left.
     - serious
     - Setup meets the specification and stays within 2 ps of release
       2.0's at each level; clock wires are held where the router allows,
       and the count of rerouted clock nets is recorded; the balance is
       measured again against its 10 ps limit.
     - Release 2.1's sign-offs and flat balance figure: 1, 3 and 0 clock
       nets rerouted, balance 8.0 and 8.9 ps as in release 2.0 (r24).
   * - S5
     - Release 2.0's finish step run again on its finished database would
       extend each notch pin a second time, spares in revision B's spine at
       the notch's inner corner would crowd the routing that closed
       narrowly there, and nothing would read release 2.1's configurations
       until the long run.
     - minor
     - Each ECO starts from the database before fill and pin extension, no
       cluster stands in revision B's spine at the notch corner, and CI
       validates the three configurations.
     - [frozen] pins, revision B's routing (r24), CI.
   * - M1
     - FMT first inverted the sign bit of every word, idle words included, to
       hold an idle lane at mid-scale. A clk_dsp reset alone clears FMTD and
       the top's output pipelines to zero, and a ring reset or power-up
       returns FMT to 0, so the lanes read 0x000 (-2048 in offset binary,
       the code release 1.1 removed) for about 140 cycles or until software
       writes CTRL; the top's pipeline registers cannot reset to 1 in metal.
     - serious
     - FMT inverts the sign bits of a valid pair's samples only; a word with
       ``out_tvalid`` low stays zero, as in release 2.1.
     - Bench runs floor_fmt, rst_dsp_fmt and rst_ring_fmt (FMT on some
       channels, changed in mid-traffic, each reset alone with FMT = 1,
       invalid words zero); r27, r29.
   * - M2
     - Flat timing stopped on any ``spare_`` register with a live clock, so
       FMT's two used registers in each copy would stop it in every mode,
       and its crossing exceptions named only the ring node's DELAY and
       ENABLE registers.
     - serious
     - Flat timing reads the list of used spares, times them as ordinary
       registers, bounds FMT's crossing as ENABLE's, and still stops on any
       other live spare.
     - Flat timing of release 2.2, both modes and revisions (r27, r29).
   * - M3
     - The partition's constraints bound the settings crossing by the names
       of ENABLE's and DELAY's registers, which the used spare does not
       match, so FMT's crossing would be timed as a same-edge path. Editing
       that file would rerun every stage of releases 1.0 to 2.1 and leave a
       constraint that matches nothing there.
     - serious
     - Release 2.2 has its own partition constraints (constraints/r22) that
       add FMT's bound by the spare's name; earlier files stay as they are.
     - Release 2.2's partition and top sign-offs (crossings, sdc, slack),
       both modes (r27, r29).
   * - M4
     - The spare check as first written fails on any correct change: a
       used cluster's last register or XOR leaves its tile's registers 17 to
       25 um from the next one against the held 14 um, and a used spare
       whose unused inputs stay tied reads as "still tied".
     - serious
     - Connections are listed pin by pin; a listed spare fails only on an
       open output or a listed input still on a tie net; each kind's reach
       is held to a figure that the plan derives before the run, with
       release 2.1's figure printed for information.
     - The spare check on release 2.2's layouts (r27, r29) and its
       failures on bad inputs (r27).
   * - M5
     - SDFHx1 has no reset pin. With its scan multiplexer as a load enable,
       SE selects past the reset, and a CTRL write whose data byte reaches
       the node in the first cycle of a ring reset loads the data where the
       RTL, reset first, loads 0; equivalence fails there and the node takes
       a write during reset.
     - serious
     - The plan gives each used register's next-state function, reset
       first, and its cells; the RTL patch describes the same function on
       the same clock; SE is ANDed with the register's reset.
     - Equivalence of release 2.2 at every level; bench run rst_ring_fmt
       (a CTRL write at a ring reset's first edge is not taken); r27, r29.
   * - M6
     - Release 2.1's ECO held only clock wires (28, 57 and 39 other nets
       rerouted), so other nets could move onto layers that the plan
       freezes.
     - minor
     - The ECO holds every net outside the edit and lets go only the edit's
       nets and the clock nets that it joins.
     - No net outside the edit rerouted at any level; [frozen] layers at the
       tops (r26, r27, r29).
   * - M7
     - The master keeps only ``hit`` and ``index``, so 0x08 looks like 0x10
       and 0x18 in the data cycle, and the decode of 0x08 costs gates that
       the first count left out.
     - minor
     - One spare register decodes the whole address byte of a read of 0x08
       and marks the data byte; the plan counts its gates (eleven spares at
       each top).
     - Bench run ring_revision: REVISION read, written then read, 0x10 and
       0x18 still 0 (r27, r29).
   * - M8
     - The first reason for starting after fill was wrong: the notch-pin
       extension is metal, which keep = pins holds.
     - minor
     - Wording corrected.
     - [frozen] pins in the tops' sign-offs (r27, r29).
   * - G1
     - Every run of release 2.2 checks DAC words at the model's latency or
       reads REVISION, so a 0.8 ns case set made at the grade's latency and
       0x30 fails on release 2.2's RTL in every run. The generator's new
       handling of the 12.5 to 1 clock ratio would then be locked without
       having passed on any design.
     - serious
     - The generator takes the period, the latency and the REVISION value
       as parameters. A 0.8 ns set at 18 cycles and 0x22 is made first and
       must pass on release 2.2's RTL and synthesized netlists; the grade's
       own set comes from the same code and is the only one locked for
       part two.
     - Twelve runs of the 18-cycle set at 0.8 ns on release 2.2's RTL (CI)
       and netlists (r31).
   * - G2
     - The model on main is release 1.0's. Floor, FMT and REVISION come from
       release 1.1's and 2.2's model patches on a build copy, and the
       generator writes into the locked tests/cases/. Edited in place, it
       would overwrite locked cases, and a change inside release 2.2's hunks
       would stop release 2.2 from rebuilding.
     - serious
     - The grade's model and generator changes are a patch of their own
       (eco/1250mhz), applied after the earlier patches, and the generator
       writes only into tests/cases_1250mhz/.
     - ``signoff lock``; releases 1.0 to 2.2 build from unchanged inputs
       (r31).
   * - G3
     - The first plan offered carry-save state for the shaping loop. Its
       arithmetic shifts need the state resolved (S = C = 2^39 is Y = 0, but
       shifted apart the two give -2^(40-j)), so carry-save state either
       breaks bit-exactness or saves almost nothing.
     - serious
     - Carry-save state is dropped. The loop stays bit-exact and is built
       for speed; a changed recursion is allowed only where the trial shows
       that no bit-exact form closes, as a stated function change.
     - The loop's slack at 0.8 ns as it stands and in the trial form, and the
       trial form's equivalence proof (r32).
   * - G4
     - The first plan resized only the top's straps for a quarter more
       current. About 7 of the top's 9.5 mV lie in the partition's M5 supply
       pins, where M7 straps do not reach (r19), and r19's M6 options scaled
       by 1.25 give 1.41% at the routable pitch and 1.20% at the pitch that
       left revision B with 156 routing violations. The trial's power also
       leaves out the added stages.
     - serious
     - The grid is sized at both levels, the partition's M5 straps included,
       from the trial's power raised by the added stages' register and clock
       power. A tighter top M6 pitch is tried in revision B's routing before
       it is chosen.
     - Present grids at 1.25 GHz (r32); each level's IR in part two.
   * - G5
     - The locked bench returns 18 when a case gives no latency, and the
       generator wrote a latency for the workload alone, so at 20 or 21
       cycles a step check would pass at the wrong latency.
     - minor
     - The grade's bench fails a case with a step or latency check and no
       latency, and the generator writes the latency into every case.
     - The bench failing such a case (r31).
   * - G6
     - The step tolerance was listed among the figures that follow the clock
       ratio. It is an amplitude in LSB, and scaling it would weaken the
       check.
     - minor
     - It stays as it is.
     - Line list of the bench patch (r31).
   * - G7
     - TAPS = 3 gives 19 cycles at 1.0 GHz, so 22 with the three stages that
       the first plan expected, over the bound of 21.
     - minor
     - The grade is built at TAPS = 2 only. The trial added no stage, so
       TAPS = 3 would give 19 cycles, but its deeper filter trees would
       lengthen the partition's tightest paths and were not tried.
     - Latency table of the plan (specification, Release 3.0).
   * - G8
     - The locked ``cells`` figure is a ceiling that the sign-off allows 1.5
       times over, and the grade's limits have no die_area goal while the
       job starts from release 2.0's outline.
     - minor
     - The plan's own cell counts are compared with twice the planned size,
       and die_area goals join the grade's limits from the plan's outline
       when part two starts.
     - Size table of the plan; part two's limits.
   * - X1
     - The comparison of paths off the change took each endpoint's worst
       path, so a path through the edit hid behind a worse one at the same
       endpoint: REQ's QN to its synchronizer's first stage moved by -31.0
       ps (A) and -34.8 ps (B), behind the UP synchronizer's reset path, and
       the record listed three paths through the edit instead of four.
     - minor
     - Paths are compared by start and end point, in both modes, setup at SS
       and hold at FF.
     - Record r33, paths off the change.
   * - X2
     - The record and integration notes had revision B's XOR2 reach grow
       past release 2.2's held figure, but B already held it to 28 um and
       measures 27.7 um; only its OAI21 figure changes.
     - minor
     - Revision B is stated apart.
     - Spare check of release 2.3 (r33).
   * - X3
     - The integration notes gave the Liberty views' largest move as 1.2 ps
       on ``ring_in_data`` arcs with 0.3 ps in the partition; the views give
       1.14 ps (A) and 1.05 ps (B) on ``ring_in_data`` setup at SS, and 0.20
       ps in the partition on clk_ring's minimum period.
     - minor
     - Figures and arcs corrected.
     - Integration notes, Release 2.3.
   * - X4
     - The stage wrote the list of release 2.3's own used spares, which the
       pictures read, without naming it among its outputs, so a lost list
       left the stage up to date and the pictures stopped.
     - minor
     - The list is an output of the stage.
     - ``make r23-pictures``.
   * - X5
     - The hand-off folders were written from a work tree between two
       commits, and their manifests said so; a configuration's first line
       named a NAND2 where an OAI21 serves; the specification had all nine
       nodes read one edge later, where nodes 8 and 0 are.
     - minor
     - The text is corrected, and the folders are written again from the
       commit that the closing records name.
     - ``make handoff-2.3`` (r34).
