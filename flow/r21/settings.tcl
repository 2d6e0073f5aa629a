# Spare clusters of release 2.1, by level

# cluster mix: kind, cell and the tie net that holds its inputs
set spare_mix {
  reg   SDFHx1_ASAP7_75t_L  lo
  nand2 NAND2x1_ASAP7_75t_L hi
  nor2  NOR2x1_ASAP7_75t_L  lo
  inv   INVx1_ASAP7_75t_L   lo
  buf   BUFx2_ASAP7_75t_L   lo
  aoi21 AOI21x1_ASAP7_75t_L hi
  oai21 OAI21x1_ASAP7_75t_L lo
  xor2  XOR2x1_ASAP7_75t_L  lo
  tiehi TIEHIx1_ASAP7_75t_L -
  tielo TIELOx1_ASAP7_75t_L -
}

# A cluster joins a placement region whose edge is this near its point, in um. The rows between the
# tops' pipeline bands are full, and a cluster left out of the band beside it spread over 10 um.
set spare_region_reach 1.0

# Tiles are either a grid of columns and rows over the core or squares from the die's origin, in um.
# The cluster count is what release 2.0's layouts give, and the stage stops on any other.
switch $::env(DESIGN) {
  iqe_channel_r2 {
    set spare_tile_grid {6 5}
    set spare_clusters 26
  }
  iqe_top_r2 {
    set spare_tile_size {30.0 30.0}
    # One tile holds only two registers of u_out_pipe_6, whose centres lie just east of x = 270 um.
    set spare_clusters 47
  }
  iqe_top_revb_r2 {
    set spare_tile_size {30.0 30.0}
    set spare_clusters 44
    # The spine at the notch's inner corner closed its routing narrowly. A cluster whose point falls
    # in this box moves west to its edge at the same height.
    set spare_keepout {233.5 95.58 283.5 119.61}
  }
  default {
    fail "no spare plan for $::env(DESIGN)"
  }
}
