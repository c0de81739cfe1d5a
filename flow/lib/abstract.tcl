# PARTITION ABSTRACT
# The abstract with every occupied layer blocked covers the pins too, so the
# top cannot reach them. Along the pin edge the obstruction of the pin layer
# is therefore taken from the routed shapes instead, for the depth that the
# top needs to reach a pin from outside. A routed shape that overlaps a pin
# belongs to the pin's own net, so it is added to the pin: an obstruction that
# ended just below the pin would break the end-of-line rules against the
# top's wire on the pin.

proc lef_rect {line} {
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    return [list $x0 $y0 $x1 $y1]
  }
  return {}
}

# Signal pin shapes, as {name rect}, and obstruction shapes of one LEF, by layer.
proc read_lef_shapes {file} {
  set pins {}
  set obstructions {}
  set section ""
  set signal 0
  set layer ""
  set pin_name ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
      set section pin
      set signal 0
    } elseif {[regexp {^\s*USE\s+SIGNAL} $line]} {
      set signal 1
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[llength [set rect [lef_rect $line]]]} {
      if {$section eq "pin" && $signal} {
        dict lappend pins $layer [list $pin_name $rect]
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer $rect
      }
    }
  }
  close $channel
  list $pins $obstructions
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# occupied: the abstract with every occupied layer blocked; shapes: the one
# with the routed shapes. Layers outside keep_layers are dropped, such as the
# implants, which the top has no use for.
proc compose_abstract {occupied shapes target height layers depth keep_layers} {
  set pins {}
  set obstructions {}
  if {[llength $layers]} {
    lassign [read_lef_shapes $shapes] pins obstructions
  }
  set edge [expr {$height - $depth}]

  # BAND ALONG THE PIN EDGE
  set band {}
  set pin_shapes {}
  foreach layer $layers {
    set layer_pins [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}]
    set layer_obstructions [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    foreach rect $layer_obstructions {
      lassign $rect x0 y0 x1 y1
      if {$y1 <= $edge} {
        continue
      }
      set piece [list $x0 [expr {max($y0, $edge)}] $x1 $y1]
      set owners {}
      foreach pin $layer_pins {
        if {[overlaps $piece [lindex $pin 1]]} {
          lappend owners [lindex $pin 0]
        }
      }
      if {[llength $owners] > 1} {
        error "abstract: one $layer shape overlaps the pins $owners"
      }
      set owner [lindex $owners 0]
      if {$owner eq ""} {
        dict lappend band $layer $piece
      } else {
        dict lappend pin_shapes $owner [list $layer $piece]
      }
    }
  }

  # WRITE
  set source [open $occupied]
  set output [open $target w]
  set in_obs 0
  set layer ""
  set skip 0
  set pin_name ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      set pin_name ""
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$in_obs} {
        set skip [expr {$layer ni $keep_layers}]
      }
    } elseif {!$in_obs && [dict exists $pin_shapes $pin_name] && [llength [lef_rect $line]]} {
      puts $output $line
      set rest {}
      foreach shape [dict get $pin_shapes $pin_name] {
        lassign $shape shape_layer piece
        if {$shape_layer eq $layer} {
          puts $output [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
        } else {
          lappend rest $shape
        }
      }
      if {[llength $rest]} {
        dict set pin_shapes $pin_name $rest
      } else {
        dict unset pin_shapes $pin_name
      }
      continue
    } elseif {$in_obs && !$skip && $layer in $layers && [llength [set rect [lef_rect $line]]]} {
      lassign $rect x0 y0 x1 y1
      puts $output [format "     RECT  %s %s %s %.3f ;" $x0 $y0 $x1 [expr {min($y1, $edge)}]]
      if {[dict exists $band $layer]} {
        foreach piece [dict get $band $layer] {
          puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
        }
        dict unset band $layer
      }
      continue
    }
    if {!$skip} {
      puts $output $line
    }
  }
  close $source
  close $output

  if {[dict size $band]} {
    error "abstract: no occupied obstruction on [dict keys $band] to replace"
  }
  if {[dict size $pin_shapes]} {
    error "abstract: pins [dict keys $pin_shapes] have no shape on the layer of their routed metal"
  }
  if {[llength $layers]} {
    puts "abstract: pin edge opened to a depth of $depth um on $layers"
  }
}
