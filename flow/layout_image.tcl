# Picture of a layout from its DEF, for the documents
#
#   LAYOUT_DEF=... LAYOUT_IMAGE=....png PLATFORM_DIR=... QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_image.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# The rails and via stacks would cover the cells, and the picture takes one display setting only, so they are
# taken out of this session's copy of the layout. The M8 and M9 straps stay.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

# The cells are drawn only from about 5 pixels a micron, so the picture is taken at twice the final size, with
# the cells' M1 shapes left out, and then halved.
set full [file rootname $::env(LAYOUT_IMAGE)].ppm
save_image -width 900 -display_option {Layers/M1 false} $full
exec python3 [file dirname [info script]]/shrink_image.py $full $::env(LAYOUT_IMAGE)
file delete $full
