# ==============================================================================
# spare_plan.tcl: spare-cell group contents and grid points
# ==============================================================================

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------

# The library has no two-input multiplexer, so each group carries an AO22
# with an inverter for its select. Most cells are LVT. The SLVT buffer and
# inverter serve a change on a path near the core clock's limit at SS. The
# tie cell drives every input, the flip-flop's clock among them.
set spare_cells {
    tie     TIELOx1_ASAP7_75t_L
    inv_a   INVx1_ASAP7_75t_L
    inv_b   INVx2_ASAP7_75t_L
    buf_a   BUFx2_ASAP7_75t_L
    nand2   NAND2x1_ASAP7_75t_L
    nor2    NOR2x1_ASAP7_75t_L
    aoi21   AOI21x1_ASAP7_75t_L
    oai21   OAI21x1_ASAP7_75t_L
    mux_and AO22x1_ASAP7_75t_L
    mux_inv INVx1_ASAP7_75t_L
    flop    DFFHQNx1_ASAP7_75t_L
    inv_s   INVx2_ASAP7_75t_SL
    buf_s   BUFx4_ASAP7_75t_SL
}

# ------------------------------------------------------------------------------
# Grid points
# ------------------------------------------------------------------------------

# Columns and rows of groups spread evenly over the standard-cell area,
# which ends below the register files' halo. Names are r<row>c<column>,
# counted from the south-west.
set spare_columns 12
set spare_rows    11

proc spare_points {block} {
    global spare_columns spare_rows
    set dbu  [[$block getTech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set top  [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set top [expr {min($top, [[$inst getBBox] yMin] - round(2.0 * $dbu))}]
        }
    }
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set width  [expr {[$core xMax] / double($dbu) - $x0}]
    set height [expr {$top / double($dbu) - $y0}]
    set points {}
    for {set row 0} {$row < $spare_rows} {incr row} {
        for {set column 0} {$column < $spare_columns} {incr column} {
            lappend points [format r%02dc%02d $row $column] \
                [expr {$x0 + ($column + 0.5) * $width / $spare_columns}] \
                [expr {$y0 + ($row + 0.5) * $height / $spare_rows}]
        }
    }
    return $points
}
