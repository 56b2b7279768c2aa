# Spare cell plan

# kind, cell, count
set spare_mix {
  inv1       INVx1_ASAP7_75t_L     2
  inv4       INVx4_ASAP7_75t_L     1
  buf2       BUFx2_ASAP7_75t_L     2
  buf4       BUFx4f_ASAP7_75t_L    1
  nand2      NAND2x1_ASAP7_75t_L   2
  nor2       NOR2x1_ASAP7_75t_L    2
  and2       AND2x2_ASAP7_75t_L    1
  or2        OR2x2_ASAP7_75t_L     1
  xor2       XOR2x1_ASAP7_75t_L    1
  xnor2      XNOR2x1_ASAP7_75t_L   1
  aoi21      AOI21x1_ASAP7_75t_L   1
  oai21      OAI21x1_ASAP7_75t_L   1
  aoi22      AOI22x1_ASAP7_75t_L   1
  oai22      OAI22x1_ASAP7_75t_L   1
  ao22       AO22x1_ASAP7_75t_L    2
  sdfh       SDFHx1_ASAP7_75t_L    2
  icg        ICGx1_ASAP7_75t_L     1
  tiehi      TIEHIx1_ASAP7_75t_L   1
  tielo      TIELOx1_ASAP7_75t_L   1
  inv2_slvt  INVx2_ASAP7_75t_SL    1
  nand2_slvt NAND2x1_ASAP7_75t_SL  1
}

# Tie-offs of one cluster
# Every spare input is tied low. Four tie-off cells share the 58 inputs, so
# that none drives more than 15 pins.
set spare_tieoff TIELOx1_ASAP7_75t_L
set spare_tieoffs 4

# Grid
# Each level sets its own pitch. Below are the least share of a tile's area
# in free rows for a cluster, and in microns the depth kept free along pin
# edges and the greatest distance from a logic cell to the nearest spare of
# every kind.
set spare_tile_min 0.10
set spare_edge_margin 3.0
set spare_distance_max 25.0
