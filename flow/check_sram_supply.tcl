# Check that every supply strip of every SRAM is fed: each Metal4 pin shape of
# VDD!, VDDARRAY! and VSS! needs a via of its own net from Metal4 up.
# A shared pin name lets a connectivity check pass on a few chance overlaps,
# so the strips are counted one by one. Exits 1 on any unfed strip.
source flow/settings.tcl
set database $::env(CHECK_DB)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $database
set block [ord::get_db_block]

# Vias from Metal4 up, by net
proc supply_vias {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      if {[[$via getBottomLayer] getName] ne "Metal4"} continue
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $boxes
}
foreach name {VDD VSS} {
  set vias($name) [supply_vias [$block findNet $name]]
}

set unfed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set transform [$inst getTransform]
  set counts {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "FAULT [$inst getName] [[$iterm getMTerm] getName]: not connected"
      incr unfed
      continue
    }
    set fed 0
    set strips 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} continue
        set strip [odb::Rect]
        $strip init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $strip
        incr strips
        set hit 0
        foreach via $vias([$net getName]) {
          lassign $via x0 y0 x1 y1
          if {$x0 < [$strip xMax] && $x1 > [$strip xMin] && $y0 < [$strip yMax] && $y1 > [$strip yMin]} {
            set hit 1
            break
          }
        }
        if {$hit} {
          incr fed
        } else {
          incr unfed
          puts "FAULT [$inst getName] [[$iterm getMTerm] getName]: strip at ([$strip xMin] [$strip yMin]) has no via"
        }
      }
    }
    lappend counts "[[$iterm getMTerm] getName] $fed/$strips"
  }
  puts "[$inst getName] [$inst getOrient]: [join $counts {, }]"
}

if {$unfed} {
  puts "SRAM supply check: $unfed unfed strips"
  exit 1
}
puts "SRAM supply check: every strip fed"
