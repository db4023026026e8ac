# Flow settings of the spare-cell base

# Floorplan
# The outline is release 1.0's, fixed: sized from this level's own cells, the core would be two
# site columns narrower and the die under its area goal.
set core_size {259.794 218.160}

# Spare cells
# Each cluster holds the gates that a small change of function most often needs, at the smallest
# drive that the flow allows, with a scan flip-flop and a tie cell that holds every input low.
set spare_prefix spare_
set spare_cells {
    inv INVx1_ASAP7_75t_R 2
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    buf BUFx2_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie {TIELOx1_ASAP7_75t_R L}

# Grid of clusters
# One cluster in each square of the grid whose standard-cell area is at least the given share of
# the square, at the point nearest the square's centre where a whole cluster fits.
set spare_pitch 27.0
set spare_min_share 0.15
set spare_stack_width 1.8

# Clusters beside the logic most likely to change
# Each entry names the registers by pattern, the clusters placed around their centroid, and the
# core_clk and ring_clk flip-flops of each of those clusters. A question mark stands for each
# bracket of a name.
set spare_focus {
    {free_rows_0 {u_alloc.gen_rows?0?.u_rows.*} 1 1 0}
    {free_rows_1 {u_alloc.gen_rows?1?.u_rows.*} 1 1 0}
    {free_rows_2 {u_alloc.gen_rows?2?.u_rows.*} 1 1 0}
    {free_rows_3 {u_alloc.gen_rows?3?.u_rows.*} 1 1 0}
    {free_rows_4 {u_alloc.gen_rows?4?.u_rows.*} 1 1 0}
    {free_rows_5 {u_alloc.gen_rows?5?.u_rows.*} 1 1 0}
    {free_rows_6 {u_alloc.gen_rows?6?.u_rows.*} 1 1 0}
    {free_rows_7 {u_alloc.gen_rows?7?.u_rows.*} 1 1 0}
    {allocator {u_alloc.rank_q* u_alloc.open_q* u_alloc.qm_enq_handle*} 1 1 0}
    {dequeue {u_unpack.d1_* u_unpack.d2_*} 1 1 0}
    {register_file {u_regs.*} 3 4 0}
    {ring_node {u_ring.*} 2 1 1}
}
set spare_focus_radius 8.0

# Fabric bounds
# Distances in um from any standard cell to the nearest spare of each kind, flip-flops per clock
# domain, and the core_clk flip-flops near the register file. The grid puts every point of the
# standard-cell area within 20 um of a cluster's point, and legalization moves a cluster's cells
# about 1 um from it.
set spare_reach 22.0
set spare_ring_reach 22.0
set spare_register_file_reach 30.0
set spare_register_file_flops 8

# Identifier bits
# Each version bit's tie cell and its partner of the other value stay side by side and untouched.
set id_tie_cells {u_regs.gen_version*.u_bit.u_*}
