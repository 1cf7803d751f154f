#!/usr/bin/env python3
# ============================================================================
# layout_png.py : small placement picture from an OpenROAD database
# ============================================================================

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

odb_file, png_file = sys.argv[1], sys.argv[2]

# With "groups" as third argument, cells are coloured by lane and the
# transmit ranks stand out. With "hold", hold buffers and the port register
# clock tree stand out. With "eco" and a file of cell names as fourth
# argument, every cell that the file does not name stands out. All three
# leave physical-only cells out.
mode = sys.argv[3] if len(sys.argv) > 3 else ""
groups = mode == "groups"
hold = mode == "hold"
eco = mode == "eco"
known_file = sys.argv[4] if eco else ""

# ----------------------------------------------------------------------------
# Boxes from the database
# ----------------------------------------------------------------------------
# Each line is: kind x0 y0 x1 y1, in database units.
DUMP = r"""
read_db {odb}
set block [ord::get_db_block]
set out [open {boxes} w]
set known [dict create]
if {{eco}} {
  set names [open {known}]
  while {[gets $names name] >= 0} {
    dict set known $name 1
  }
  close $names
}
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {!{groups} && !{hold} && !{eco}} {
    set kind cell
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  } elseif {{eco}} {
    set kind [expr {[dict exists $known $name] ? "cell" : "new"}]
  } elseif {{hold} && [regexp {^hold[0-9]+$} $name]} {
    set kind hold
  } elseif {{hold} && [string match port_clock_* $name]} {
    set kind portclock
  } elseif {{hold}} {
    set kind cell
  } elseif {[regexp {^g_lane\\?\[([0-7])\\?\]} $name -> lane]} {
    set kind lane[expr {$lane % 2}]
  } elseif {[string match u_tx_pipe* $name]} {
    set kind tx
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr {[$blockage getMaxDensity] > 0 ? "strip" : "halo"}]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {M5 M7}} {
        puts $out "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        puts $out "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $out
"""

work = tempfile.mkdtemp(prefix="layout_png_")
boxes_file = os.path.join(work, "boxes.txt")
script = os.path.join(work, "dump.tcl")
with open(script, "w") as handle:
    handle.write(DUMP.replace("{odb}", odb_file).replace("{boxes}", boxes_file)
                 .replace("{groups}", "1" if groups else "0")
                 .replace("{hold}", "1" if hold else "0")
                 .replace("{eco}", "1" if eco else "0")
                 .replace("{known}", known_file))
subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
               check=True, stdout=subprocess.DEVNULL)

# ----------------------------------------------------------------------------
# Layout of plain boxes
# ----------------------------------------------------------------------------
# Drawn bottom to top: kind, fill colour, dither pattern (0 solid, 1 hollow).
STYLE = [
    ("die",   0x606060, 1),
    ("cell",  0xd4d4d4 if groups or hold or eco else 0xa8a8a8, 0),
    ("lane0", 0x8fb8de, 0),
    ("lane1", 0x9fcf8a, 0),
    ("tx",    0xe8906a, 0),
    ("hold",  0xd02020, 0),
    ("portclock", 0x2040d0, 0),
    ("new",   0xd02020, 0),
    ("strip", 0xffa000, 2),
    ("halo",  0xffd080, 0),
    ("macro", 0x283040, 0),
    ("M8",    0xb080d0, 1),
    ("M9",    0x60b0b0, 1),
    ("M5",    0x2060ff, 0),
    ("M7",    0xd02020, 0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("embarras_lin")
layers = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(STYLE, start=1)}
with open(boxes_file) as handle:
    for line in handle:
        kind, *coords = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, coords)))

# Pins are thinner than a pixel at this scale, so they are widened in x.
for kind in ("M5", "M7"):
    region = db.Region(top.begin_shapes_rec(layers[kind])).sized(150, 0)
    top.shapes(layers[kind]).clear()
    top.shapes(layers[kind]).insert(region)

layout_file = os.path.join(work, "picture.oas")
layout.write(layout_file)

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout_file, True)
view.clear_layers()
for number, (kind, color, pattern) in enumerate(STYLE, start=1):
    props = lay.LayerProperties()
    props.source = f"{number}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1400, 720)
print(png_file)
