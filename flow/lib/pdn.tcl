# Power grid helpers shared by the levels' floorplans

# The grid generator gives a via onto a macro's supply bar a lower pad as
# large as the crossing of bar and strap. Where the macro is a black box its
# bar is not drawn, so the pad stands alone: a 0.096 um tall pad breaks the
# rule that a layer's vertical width is no even multiple of its minimum width
# (M4.W.3 of the kit's deck), and a pad that runs to the end of a bar stands
# 0.024 um from the macro's pin stubs (M4.S.2, 0.040 um). Each such via is
# replaced by a copy whose lower pad spans its cuts with the enclosure of the
# kit's default via on that layer; the pad still lies on the bar, so the
# connection to the macro pin stays.
proc pdn_trim_macro_pads {layer_name} {
  set block [flow_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set min_width [$tech_layer getWidth]
  set enclosure [pdn_default_enclosure $layer_name]
  set trimmed [dict create]
  foreach via [$block getVias] {
    set pad {}
    set cuts {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getName] eq $layer_name} {
        set pad $box
      } elseif {[$layer getType] eq "CUT" && [[$layer getLowerLayer] getName] eq $layer_name} {
        lappend cuts $box
      }
    }
    if {$pad eq "" || [llength $cuts] == 0} {
      continue
    }
    set height [expr {[$pad yMax] - [$pad yMin]}]
    if {$height % (2 * $min_width) != 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}[lmap box $cuts {$box yMin}]]
    set high [tcl::mathfunc::max {*}[lmap box $cuts {$box yMax}]]
    set left [expr {[tcl::mathfunc::min {*}[lmap box $cuts {$box xMin}]] - $enclosure}]
    set right [expr {[tcl::mathfunc::max {*}[lmap box $cuts {$box xMax}]] + $enclosure}]
    if {($high - $low) % (2 * $min_width) == 0} {
      flow_fail "pdn: the cut rows of via [$via getName] span an even multiple of the $layer_name width"
    }
    if {[$block findVia [$via getName]_trim] ne "NULL"} {
      dict set trimmed [$via getName] [$block findVia [$via getName]_trim]
      continue
    }
    set copy [odb::dbVia_create $block [$via getName]_trim]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$box eq $pad} {
        odb::dbBox_create $copy $layer [expr {max([$box xMin], $left)}] $low [expr {min([$box xMax], $right)}] $high
      } else {
        odb::dbBox_create $copy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set trimmed [$via getName] $copy
  }
  set replaced 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![dict exists $trimmed [$via getName]]} {
          continue
        }
        lassign [$box getViaXY] x y
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire [dict get $trimmed [$via getName]] $x $y $shape
        incr replaced
      }
    }
  }
  puts "pdn: $replaced vias onto macro bars with $layer_name pads trimmed to their cuts ([dict size $trimmed] kinds)"
  return $replaced
}

# Enclosure in x of a cut by the given layer in the kit's default via up
# from it, in database units
proc pdn_default_enclosure {layer_name} {
  foreach via [[ord::get_db_tech] getVias] {
    if {![$via isDefault] || [[$via getBottomLayer] getName] ne $layer_name} {
      continue
    }
    set pad {}
    set cut {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq $layer_name} {
        set pad $box
      } elseif {[$layer getType] eq "CUT"} {
        set cut $box
      }
    }
    if {$pad ne "" && $cut ne ""} {
      return [expr {[$cut xMin] - [$pad xMin]}]
    }
  }
  flow_fail "pdn: no default via up from $layer_name in the technology"
}
