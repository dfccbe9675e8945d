source $::env(FLOW)/open.tcl
read_db $::env(START)/final.odb
file mkdir $out

# jumpers from eco/antenna_jumpers.py: a net's name, then one DEF routing
# element a line (layer, points, a via or a patch), then ';'
proc read_jumpers {file} {
  set nets {}
  set name {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq ";"} {
      set name {}
    } elseif {$name eq ""} {
      set name $line
      if {[dict exists $nets $name]} {
        error "antenna: $name is listed twice in $file"
      }
      dict set nets $name {}
    } else {
      dict lappend nets $name $line
    }
  }
  close $stream
  return $nets
}

# the net's routing, element by element, as the DEF reader builds it
proc encode {net elements} {
  set tech [[ord::get_db] getTech]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    set words [string map {( " " ) " "} $element]
    set layer [$tech findLayer [lindex $words 0]]
    if {$layer eq "NULL"} {
      error "antenna: no layer [lindex $words 0]"
    }
    $encoder newPath $layer ROUTED
    set words [lrange $words 1 end]
    set rect [lsearch $words RECT]
    if {$rect >= 0} {
      lassign [lrange $words 0 1] x y
      $encoder addPoint $x $y
      $encoder addRect {*}[lrange $words [expr {$rect + 1}] end]
      continue
    }
    set via {}
    if {![string is integer [lindex $words end]]} {
      set via [$tech findVia [lindex $words end]]
      if {$via eq "NULL"} {
        error "antenna: no via [lindex $words end]"
      }
      set words [lrange $words 0 end-1]
    }
    # points: two numbers, or three where the DEF gives an extension
    foreach point [regexp -all -inline {\{[^\}]*\}} [string map {( \{ ) \}} $element]] {
      set values [string trim $point "{} "]
      $encoder addPoint {*}$values
    }
    if {$via ne ""} {
      $encoder addTechVia $via
    }
  }
  $encoder end
}

# routing element by element as the database now holds it, every element
# a ROUTED wire, patches by their point alone (the final DEF shows their
# offsets)
proc decode {net} {
  set names {}
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set names [set odb::dbWireDecoder_$name] $name
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set elements {}
  set element {}
  while 1 {
    set opcode [dict get $names [$decoder next]]
    switch $opcode {
      END_DECODE {
        break
      }
      PATH {
        if {$element ne ""} {
          lappend elements [string trim $element]
        }
        if {[$decoder getWireType] ne "ROUTED"} {
          error "antenna: [$net getName] holds a [$decoder getWireType] wire"
        }
        set element "[[$decoder getLayer] getName]"
      }
      POINT {
        append element " ( [$decoder getPoint] )"
      }
      POINT_EXT {
        append element " ( [$decoder getPoint_ext] )"
      }
      TECH_VIA {
        append element " [[$decoder getTechVia] getName]"
      }
      RECT {
        append element " RECT"
      }
      default {
        error "antenna: [$net getName] has a $opcode in its wire"
      }
    }
  }
  lappend elements [string trim $element]
  return $elements
}

set jumpers [read_jumpers $::env(JUMPERS)]
dict for {name elements} $jumpers {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "antenna: no net $name"
  }
  encode $net $elements

  # the database must hold exactly the elements asked for
  set expected [lmap element $elements {regsub { RECT \(.*\)$} $element " RECT"}]
  set held [decode $net]
  if {$held ne $expected} {
    error "antenna: $name was not encoded as written:\n[join $held \n]"
  }
  puts "antenna: $name rerouted, [llength $elements] elements"
}

write_db $out/route.odb
