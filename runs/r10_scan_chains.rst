r10: balanced scan chains
=========================

The top's three clk_dsp chains held 1,322 flops each and the partitions'
clk_dsp chains 751 to 755. The longest chain sets the shift cycles of every
pattern, so the test took about 60% longer than it had to. The 22,022
clk_dsp flops of both levels over the 27 clk_dsp chains balance at 815.6.

The top's scan stage now reads the partition's chain table and, for each
clock, finds the least longest chain that still takes every top flop. Each
partition clk_dsp chain then gets that many flops less its own length from
the top, taken in turn by the chains from the free flops nearest to each
partition's scan pin, and ordered so that the slice ends at the flop next to
the pin. The top's own chains take the rest as before. The partition's scan
stage is unchanged, and its outputs came out byte-identical.

==============  ========  ===============  ===============  ==============
Chains          Clock     Top flops        Partition flops  Total
==============  ========  ===============  ===============  ==============
4c, 4c+1        clk_dsp   65               751              816
4c+2            clk_dsp   61               755              816
4c+3            clk_ring  none             181              181
32, 33, 34      clk_dsp   814, 812, 812    none             814, 812, 812
35              clk_ring  119              none             119
==============  ========  ===============  ===============  ==============

The longest chain fell from 1,322 to 816 flops, in both revisions. Chains
32 to 34 differ by two flops because the synchronizer pairs are counted
after the split, as before.

The top's shift check no longer stands a one-flop stub in for each
partition: it links the partition's routed netlist into all eight copies,
traces every top chain through the partition against both chain tables,
and shifts 96 bits through every chain at its full length::

   scan: iqe_top, 36 chains from .../iqe_top/place/place.v with .../iqe_channel/finish/finish.v
          0  scan_in[0]      65  u_channel_0 0 (751)    816        0       96      0
         32  scan_in[32]    814  -                      814        0       96      0
   scan: PASS, 36 chains of iqe_top at full length (the longest 816 flops), 96 bits each

That run, on the placed netlists of both revisions, took about 5 s for
the top. The check was seen to fail on broken copies of the placed
netlist: with the SI pin of chain 9's last top flop moved onto chain 10's
net (``scan_out[9] starts at scan_in[10], the chain table says
scan_in[9]``), and with one slice flop's shift enable tied low (``CHAIN 10
length 816 inverts 0 checked 96 wrong 96``, ``SCAN FAIL: 1 of 36
chains``). The floorplan check traces the chains through the partitions
and now has a balance item per clock; on the old layout it failed as it
should (``FAIL scan/balance/clk_dsp: longest chain 1322 flops (chain 34),
balanced 815.6 ... +62.08%``), and on the new one it reads ``PASS
scan/balance/clk_dsp: longest chain 816 flops (chain 30), balanced 815.6
for 22022 flops in 27 chains, +0.05% (at most +2%)``. ``make signoff`` now
runs it on both placed tops.

Equivalence compares the partitions' inputs as outputs of the top's logic,
and the slices now drive the partitions' clk_dsp scan inputs. The sign-off
reported ``24 of 1016 macro inputs differ from the synthesised netlist:
u_channel_7/scan_in[0] ...`` until the [[inserted]] entry held those
inputs at 0 beside ``scan_en``, which keeps them off the partitions' flops
in functional use.

The re-stitch also changed the top's closure. The slices add short flop
to flop paths beside every partition and a port path into each slice, and
with the flow's shift budget the top's hold repair found no room in the
rows by the ports (``No room was found in the rows for more hold cells``)
and ended at -10 ps at FF (``prof_mask[3]`` to ``u_load_pipe_3``). The top's
hold repair now may use the kit's delay cells (HB1 to HB4), which give more
delay for each site, and keeps 25 ps of setup in hand, because without
that margin it padded the phase-noise generator's shaping loop down to
+11.2 ps. r12 gives the final figures of both revisions.

Correction to r06: the top's shift check there ran through a one-flop stub
for each partition, so only the top's own four chains were shifted at their
full length (r06 is corrected in place).
