# Stream a DEF to GDS with the kit's layouts of the cells and macros
proc stream_layout {def gds} {
    global design stream_technology stream_layer_map empty_cells_allowed tech_lef cell_lef macro_lefs cell_gds macro_gds
    set stream_args [list --def $def --top $design --technology $stream_technology \
        --layer-map $stream_layer_map --allow-empty $empty_cells_allowed --out $gds.tmp]
    foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
        lappend stream_args --lef [file normalize $lef]
    }
    foreach cell_layout [concat [list $cell_gds] $macro_gds] {
        lappend stream_args --gds $cell_layout
    }
    exec $::env(PYTHON_EXE) flow/stream_gds.py {*}$stream_args >@ stdout 2>@ stderr
    file rename -force $gds.tmp $gds
}
