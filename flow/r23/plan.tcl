# Release 2.3's metal change, by level: each row moves one pin onto a net
#
# A net written @INSTANCE/PIN is the net on that pin in release 2.2, taken before any row is applied.
# A net named r23_* is new. Every other name is a net of release 2.2. The tops' rows name the cells
# and nets that synthesis made, which both revisions share; only the clusters differ.
#
# XFER reads busy, which synthesis folded into the STATUS read term of each node's read data: an AO21
# in the partition and an AO221 at the master take the inverted in_flight (req ^ synchronized ack)
# with the inverted pending. That input is moved onto NAND(in_flight, started), so that busy =
# (in_flight & started) | pending. The other loads of the inverted in_flight (the transfer's fire
# logic) keep it. The partition has in_flight and started as nets, so one spare cell beside the
# transfer's registers serves. The master has no in_flight net, so a spare XOR2 makes it first.

set eco_prefix r23
set spare_functions {}

switch $::env(DESIGN) {
  iqe_channel_r2 {
    # The cluster's tie-low net, redrawn whole on M2 and M3, loses its M4 wire from release 2.2.
    set eco_mask_layers {M1 V1 M2 V2 M3 V3 M4}
    set eco_route_layers {M2 M3}
    set eco_closed_layers {}
    set eco_spacing_layers "M2:M3 *2"
    set eco_kept_nets {}
    # The cluster's OAI21 serves as the NAND, its A2 left on the tie-low net, so that its NAND2 stays
    # for later changes and no kind's reach from the registers grows.
    set spare_functions {
      spare_c14_oai21 "settings transfer in flight and started, inverted, for XFER"
    }
    set eco_joins {
      spare_c14_oai21 A1   @_18977_/Y
      spare_c14_oai21 B    @_31723_/Y
      spare_c14_oai21 Y    r23_in_flight_started_n
      _18979_         A2   r23_in_flight_started_n
    }
  }
  iqe_top_r2 -
  iqe_top_revb_r2 {
    set eco_mask_layers {M1 V1 M2 V2 M3 V3 M4}
    set eco_route_layers {M2 M4}
    set eco_closed_layers {}
    # In revision A the long runs to the cluster lie on M4 beside the nets of u_in_pipe_4, so there M4
    # takes four times the spacing (two free tracks), as M6 did in release 2.2. In revision B that rule
    # slowed two REVISION decode paths by 2.0 and 2.3 ps, and twice the spacing moves none by more
    # than 1.5 ps.
    if {$::env(DESIGN) eq "iqe_top_r2"} {
      set eco_spacing_layers "M2:M3 *2 M4 *4"
    } else {
      set eco_spacing_layers "M2:M4 *2"
    }
    set eco_kept_nets {}
    # The master's own cluster has no NAND2, NOR2, INV or OAI21 left, so the cluster beside node_out_data
    # bit 1, some 28 um west, serves. Its XOR2 remakes in_flight from REQ and the ACK synchronizer, and
    # its OAI21, A2 left on the tie-low net, is the NAND, which keeps the cluster's NAND2.
    set cluster [expr {$::env(DESIGN) eq "iqe_top_r2" ? "c17" : "c12"}]
    set spare_functions [list \
      spare_${cluster}_xor2  "master's settings transfer in flight" \
      spare_${cluster}_oai21 "in flight and started, inverted, for XFER" \
    ]
    set eco_joins [list \
      spare_${cluster}_xor2  A  @u_ring_master.u_xfer.req\$_DFFE_PP_/QN \
      spare_${cluster}_xor2  B  @u_ring_master.u_xfer.u_sync_ack.stage2\$_DFF_P_/QN \
      spare_${cluster}_xor2  Y  r23_in_flight \
      spare_${cluster}_oai21 A1 r23_in_flight \
      spare_${cluster}_oai21 B  @_19773_/Y \
      spare_${cluster}_oai21 Y  r23_in_flight_started_n \
      _16199_ B2 r23_in_flight_started_n \
    ]
  }
  default {
    fail "no release 2.3 plan for $::env(DESIGN)"
  }
}
