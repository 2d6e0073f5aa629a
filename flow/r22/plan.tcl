# Release 2.2's metal change, by level: each row moves one pin onto a net
#
# A net written @INSTANCE/PIN is the net on that pin in release 2.1, taken before any row is applied.
# A net named r22_* is new. Every other name is a net of release 2.1. The tops' rows name the cells
# and nets that synthesis made, which both revisions share; only the clusters differ.

# Mask layers that each level's change may reach. The partition's joined clock nets and several
# edited nets run on M4 and M5, and the router redraws the whole of a net that has wire above its top
# layer, so the partition's change can keep none of its five metals. At the tops the global route gets
# no room on M6 and M7, and M7 is kept. Revision A's router stops at M6. One edited net of revision B,
# _08200_, has wire on M7, which it keeps: its router reaches M7, and M7 is blocked outside that wire.
# The read flag's 55 um run along the spine to bit 5's cluster takes M6 in both revisions. The stage
# stops on a change to any other layer.
#
# Every edited net but the clock and tie nets, those that keep a wire on a kept layer and those of
# eco_kept_nets is drawn anew with the spacing of eco_spacing_layers (create_ndr's form), so that the
# wires that it passes take no more coupling than in release 2.1 (the target on paths off the change):
# twice the minimum, one free track, on M2 to M5, and four times on the tops' M6, two free tracks,
# where the REVISION read flag runs 30 um beside a reset net. The partition's net199, a reset net
# that only gains the FMTD gate's input, keeps its wire, since its long M4 runs lie beside data nets
# that would gain up to 3.5 ps if it were drawn anew.

# the spare's use, by instance, for the list of used spares
set spare_functions {}

switch $::env(DESIGN) {
  iqe_channel_r2 {
    set eco_mask_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5}
    set eco_route_layers {M2 M5}
    set eco_closed_layers {}
    set eco_spacing_layers "M2:M5 *2"
    set eco_kept_nets {net199}
    set spare_functions {
      spare_c14_reg   "FMT, clk_ring, loaded by a CTRL write; crossing=settings"
      spare_c14_nor2  "FMT load enable: CTRL write and out of reset"
      spare_c14_aoi21 "FMT kept and cleared by the ring reset"
      spare_c15_nand2 "CTRL read at the data byte, inverted"
      spare_c15_nor2  "CTRL read at the data byte"
      spare_c15_aoi21 "FMT onto the read data, bit 1, inverted"
      spare_c15_inv   "read data bit 1 with FMT"
      spare_c09_reg   "FMTD, clk_dsp copy of FMT, on the settings gate's clock"
      spare_c09_nor2  "FMT taken into FMTD, cleared by the clk_dsp reset"
      spare_c09_inv   "FMTD for the sign-bit inversions"
      spare_c03_xor2  "sign bit of I0 (out_tdata bit 11) with FMTD"
      spare_c03_nor2  "sign bit of Q0 (bit 23) with FMTD, first half"
      spare_c03_aoi21 "sign bit of Q0 (bit 23) with FMTD, second half"
      spare_c04_xor2  "sign bit of I1 (bit 35) with FMTD"
      spare_c04_nor2  "sign bit of Q1 (bit 47) with FMTD, first half"
      spare_c04_aoi21 "sign bit of Q1 (bit 47) with FMTD, second half"
    }
    set eco_joins {
      spare_c14_reg   CLK  @u_ring_node.enable$_DFFE_PP_/CLK
      spare_c14_reg   SE   r22_fmt_load
      spare_c14_reg   SI   net681
      spare_c14_reg   D    r22_fmt_kept
      spare_c14_reg   QN   r22_fmt_n
      spare_c14_nor2  A    _18224_
      spare_c14_nor2  B    net555
      spare_c14_nor2  Y    r22_fmt_load
      spare_c14_aoi21 A1   r22_fmt_n
      spare_c14_aoi21 B    net555
      spare_c14_aoi21 Y    r22_fmt_kept

      spare_c15_nand2 A    _02899_
      spare_c15_nand2 B    _02906_
      spare_c15_nand2 Y    r22_ctrl_read_n
      spare_c15_nor2  A    r22_ctrl_read_n
      spare_c15_nor2  Y    r22_ctrl_read
      spare_c15_aoi21 A1   r22_ctrl_read
      spare_c15_aoi21 A2   r22_fmt_kept
      spare_c15_aoi21 B    @u_ring_node.out_data[1]$_SDFF_PP0_/D
      spare_c15_aoi21 Y    r22_read_bit1_n
      spare_c15_inv   A    r22_read_bit1_n
      spare_c15_inv   Y    r22_read_bit1
      u_ring_node.out_data[1]$_SDFF_PP0_ D r22_read_bit1

      spare_c09_reg   CLK  @enable$_SDFF_PP0_/CLK
      spare_c09_reg   D    r22_fmtd_next
      spare_c09_reg   QN   r22_fmtd_n
      spare_c09_nor2  A    r22_fmt_n
      spare_c09_nor2  B    net199
      spare_c09_nor2  Y    r22_fmtd_next
      spare_c09_inv   A    r22_fmtd_n
      spare_c09_inv   Y    r22_fmtd

      spare_c03_xor2  A    @_19426_/A
      spare_c03_xor2  B    r22_fmtd
      spare_c03_xor2  Y    r22_sign_i0_n
      _19426_         A    r22_sign_i0_n
      spare_c03_nor2  A    @_19438_/A
      spare_c03_nor2  B    r22_fmtd
      spare_c03_nor2  Y    r22_sign_q0_both_n
      spare_c03_aoi21 A1   @_19438_/A
      spare_c03_aoi21 A2   r22_fmtd
      spare_c03_aoi21 B    r22_sign_q0_both_n
      spare_c03_aoi21 Y    r22_sign_q0_n
      _19438_         A    r22_sign_q0_n

      spare_c04_xor2  A    @_19450_/A
      spare_c04_xor2  B    r22_fmtd
      spare_c04_xor2  Y    r22_sign_i1_n
      _19450_         A    r22_sign_i1_n
      spare_c04_nor2  A    @_19462_/A
      spare_c04_nor2  B    r22_fmtd
      spare_c04_nor2  Y    r22_sign_q1_both_n
      spare_c04_aoi21 A1   @_19462_/A
      spare_c04_aoi21 A2   r22_fmtd
      spare_c04_aoi21 B    r22_sign_q1_both_n
      spare_c04_aoi21 Y    r22_sign_q1_n
      _19462_         A    r22_sign_q1_n
    }
  }
  iqe_top_r2 -
  iqe_top_revb_r2 {
    set eco_mask_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6}
    set eco_route_layers [expr {$::env(DESIGN) eq "iqe_top_r2" ? {M2 M6} : {M2 M7}}]
    set eco_closed_layers {M6 M7}
    set eco_spacing_layers "M2:M5 *2 M6 *4"
    set eco_kept_nets {}
    # register cluster beside the master's frame registers, then the clusters beside node_out_data
    # bits 1 and 5
    if {$::env(DESIGN) eq "iqe_top_r2"} {
      lassign {c18 c17 c16} master bit1 bit5
    } else {
      lassign {c13 c12 c11} master bit1 bit5
    }
    set spare_functions [list \
      spare_${master}_reg   "REVISION read, clk_ring, set for the data byte of a read of 0x08" \
      spare_${master}_nor2  "REVISION load: address byte of a read, out of reset" \
      spare_${master}_oai21 "read and out of reset, inverted" \
      spare_${bit1}_nor2    "address bits 4 and 2 to 0 zero" \
      spare_${master}_nand2 "address bits 4 to 0 are 01000, inverted" \
      spare_${master}_aoi21 "address byte is 0x08 for this node" \
      spare_${master}_inv   "REVISION read" \
      spare_${bit1}_aoi21   "REVISION onto the data byte, bit 1, inverted" \
      spare_${bit1}_inv     "data byte bit 1 with REVISION" \
      spare_${bit5}_aoi21   "REVISION onto the data byte, bit 5, inverted" \
      spare_${bit5}_inv     "data byte bit 5 with REVISION" \
    ]
    set eco_joins [list \
      spare_${master}_reg   CLK @u_ring_master.count[0]\$_SDFF_PP0_/CLK \
      spare_${master}_reg   SE  r22_revision_load \
      spare_${master}_reg   SI  r22_revision_address \
      spare_${master}_reg   QN  r22_revision_n \
      spare_${master}_oai21 A1  _05439_ \
      spare_${master}_oai21 B   _12130_ \
      spare_${master}_oai21 Y   r22_read_running_n \
      spare_${master}_nor2  A   _09374_ \
      spare_${master}_nor2  B   r22_read_running_n \
      spare_${master}_nor2  Y   r22_revision_load \
      spare_${bit1}_nor2    A   _08196_ \
      spare_${bit1}_nor2    B   @_16183_/B \
      spare_${bit1}_nor2    Y   r22_address_low_zero \
      spare_${master}_nand2 A   @_16183_/A \
      spare_${master}_nand2 B   r22_address_low_zero \
      spare_${master}_nand2 Y   r22_address_low_n \
      spare_${master}_aoi21 A1  r22_address_low_n \
      spare_${master}_aoi21 B   _12132_ \
      spare_${master}_aoi21 Y   r22_revision_address \
      spare_${master}_inv   A   r22_revision_n \
      spare_${master}_inv   Y   r22_revision \
      spare_${bit1}_aoi21   A1  r22_revision \
      spare_${bit1}_aoi21   A2  _08200_ \
      spare_${bit1}_aoi21   B   @u_ring_master.node_out_data[1]\$_SDFF_PP0_/D \
      spare_${bit1}_aoi21   Y   r22_revision_bit1_n \
      spare_${bit1}_inv     A   r22_revision_bit1_n \
      spare_${bit1}_inv     Y   r22_revision_bit1 \
      u_ring_master.node_out_data[1]\$_SDFF_PP0_ D r22_revision_bit1 \
      spare_${bit5}_aoi21   A1  r22_revision \
      spare_${bit5}_aoi21   A2  _08200_ \
      spare_${bit5}_aoi21   B   @u_ring_master.node_out_data[5]\$_SDFF_PP0_/D \
      spare_${bit5}_aoi21   Y   r22_revision_bit5_n \
      spare_${bit5}_inv     A   r22_revision_bit5_n \
      spare_${bit5}_inv     Y   r22_revision_bit5 \
      u_ring_master.node_out_data[5]\$_SDFF_PP0_ D r22_revision_bit5 \
    ]
  }
  default {
    fail "no release 2.2 plan for $::env(DESIGN)"
  }
}
