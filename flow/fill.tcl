# Row fill with open gaps

# Every kit fill cell has an n-diffusion strip abutting the VSS substrate tie, so
# a filled row makes its whole tie stripe one abutted tie, and the latch-up rules
# LU.c and LU.c1 then take time that grows with the square of the fill cells on a
# stripe (hours on this die). Fill is left out of each 1.44 um tile (three sites)
# that both rows under one VDD rail would fill, which keeps NW.b (0.62 um, with up
# to 0.30 um of NWell past a cell edge) clean in both rows.
set block [ord::get_db_block]
set fill_names $::env(FILL_CELLS)
set tile [ord::microns_to_dbu 1.44]
set grid_origin [[$block getCoreArea] xMin]

filler_placement $fill_names

# Fill runs per row
set fillers [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $fill_names [[$inst getMaster] getName]] < 0 } {
    continue
  }
  set box [$inst getBBox]
  dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set runs [dict create]
dict for {y row_fillers} $fillers {
  set row_fillers [lsort -integer -index 0 $row_fillers]
  dict set fillers $y $row_fillers
  set row_runs {}
  foreach filler $row_fillers {
    lassign $filler xlo xhi
    if { [llength $row_runs] > 0 && [lindex $row_runs end 1] == $xlo } {
      lset row_runs end 1 $xhi
    } else {
      lappend row_runs [list $xlo $xhi]
    }
  }
  dict set runs $y $row_runs
}

# Rows that share a VDD rail, and where row pieces start and end
set rows_at_rail [dict create]
set orient_at [dict create]
set row_starts [dict create]
set row_ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_starts [$box yMin] [$box xMin] 1
  dict set row_ends [$box yMin] [$box xMax] 1
  set orient [$row getOrient]
  if { $orient == "R0" } {
    dict set rows_at_rail [$box yMax] [$box yMin] 1
  } else {
    dict set rows_at_rail [$box yMin] [$box yMin] 1
  }
  dict set orient_at [$box yMin] $orient
}

# Openings: common fill of both rows, in whole tiles
# The tiles lie on one grid for all rows, so the openings of the two rows on a VSS
# rail overlap by whole tiles or not at all. This keeps pSD.b (0.31 um) clean next
# to cells whose pSD reaches 0.30 um past their edge (sg13g2_slgcp_1).
# Where both rows start or end off the grid with fill, the part tile at the row's
# end would keep a lone fill_1 under pSD.k's minimum area (0.25 um2): the
# compact derivative's N2 rows, which start 0.48 um before a tile. A variant that
# sets ACM_FILL_ROW_ENDS opens that part tile too.
set open_row_ends [expr {[info exists ::env(ACM_FILL_ROW_ENDS)] && $::env(ACM_FILL_ROW_ENDS)}]
set openings [dict create]
dict for {rail ys} $rows_at_rail {
  if { [dict size $ys] != 2 } {
    continue
  }
  lassign [dict keys $ys] y_a y_b
  if { ![dict exists $runs $y_a] || ![dict exists $runs $y_b] } {
    continue
  }
  set runs_a [dict get $runs $y_a]
  set runs_b [dict get $runs $y_b]
  set i 0
  set j 0
  set common {}
  while { $i < [llength $runs_a] && $j < [llength $runs_b] } {
    lassign [lindex $runs_a $i] a_lo a_hi
    lassign [lindex $runs_b $j] b_lo b_hi
    set run_lo [expr { max($a_lo, $b_lo) }]
    set run_hi [expr { min($a_hi, $b_hi) }]
    set lo [expr { $grid_origin + ($run_lo - $grid_origin + $tile - 1) / $tile * $tile }]
    set hi [expr { $grid_origin + ($run_hi - $grid_origin) / $tile * $tile }]
    if { $open_row_ends && [dict exists $row_starts $y_a $run_lo] && [dict exists $row_starts $y_b $run_lo] } {
      set lo $run_lo
    }
    if { $open_row_ends && [dict exists $row_ends $y_a $run_hi] && [dict exists $row_ends $y_b $run_hi] } {
      set hi $run_hi
    }
    if { $hi > $lo } {
      lappend common [list $lo $hi]
    }
    if { $a_hi < $b_hi } {
      incr i
    } else {
      incr j
    }
  }
  dict set openings $y_a $common
  dict set openings $y_b $common
}

# Remove fill in the openings
# A fill_2 that straddles an opening's edge keeps its outer site as a fill_1.
set fill_1 [[ord::get_db] findMaster sg13g2_fill_1]
set site_width [$fill_1 getWidth]
set removed 0
set added 0
dict for {y row_openings} $openings {
  set k 0
  foreach filler [dict get $fillers $y] {
    lassign $filler xlo xhi inst
    while { $k < [llength $row_openings] && [lindex $row_openings $k 1] <= $xlo } {
      incr k
    }
    if { $k == [llength $row_openings] } {
      break
    }
    lassign [lindex $row_openings $k] open_lo open_hi
    if { $open_lo >= $xhi } {
      continue
    }
    odb::dbInst_destroy $inst
    incr removed
    for { set x $xlo } { $x < $xhi } { incr x $site_width } {
      if { $x >= $open_lo && $x < $open_hi } {
        continue
      }
      set cell [odb::dbInst_create $block $fill_1 FILLER_OPEN_$added]
      $cell setOrient [dict get $orient_at $y]
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      incr added
    }
  }
}
puts "Fill openings: removed $removed fill cells, added $added sg13g2_fill_1"

global_connect
check_placement
