# SPARE CELL GROUPS
# Each region of spare_regions {x1 y1 x2 y2 columns rows} (um) is cut into a
# lattice, and each lattice cell gets one group as near its centre as the rows,
# macros and taps allow. The groups are placed and fixed before the design's
# cells, so that placement flows round them.
set spare_kinds {
  tie TIELOx1 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx2 inv_1 INVx2
  buf BUFx2 aoi22 AOI22x1 ao22 AO22x1 flop SDFHx1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/fixed_spots.tcl
set spare_width 0
foreach {role cell} $spare_kinds {
  incr spare_width [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set group 0
foreach region $spare_regions {
  lassign $region x1 y1 x2 y2 columns rows
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {round(($x1 + ($column + 0.5) * ($x2 - $x1) / $columns) * $dbu)}]
      set y [expr {round(($y1 + ($row + 0.5) * ($y2 - $y1) / $rows) * $dbu)}]
      set spot [free_spot $x $y $spare_width]
      if {$spot eq {}} {
        error "no room for spare group $group near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
      }
      lassign $spot left bottom top orientation

      # One tie cell holds every input low, and the flop sits on the level's
      # clock and scan enable, ready to be stitched.
      set low [odb::dbNet_create $block spare_${group}_low]
      foreach {role cell} $spare_kinds {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        set inst [odb::dbInst_create $block $master spare_${group}_$role]
        $inst setOrient $orientation
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        incr left [$master getWidth]
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
          if {$role eq "tie" && $pin eq "L"} {
            $iterm connect $low
          } elseif {$pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {$pin eq "SE"} {
            $iterm connect $scan_enable
          } elseif {[$iterm isInputSignal] && $pin ne "SI"} {
            $iterm connect $low
          }
        }
        # The flop stays free for the tree builder, which refuses a flop under dont_touch.
        if {$role ne "flop"} {
          $inst setDoNotTouch 1
        }
      }
      $low setDoNotTouch 1
      incr group
    }
  }
}
puts "$group spare groups of [expr {[llength $spare_kinds] / 2}] cells placed and fixed"
