# Kit views for OpenROAD sessions

proc read_libraries {corner} {
    global cell_libs macro_libs
    read_liberty -corner $corner [dict get $cell_libs $corner]
    foreach lib [dict get $macro_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

proc read_slow_libraries {} {
    define_corners slow
    read_libraries slow
}

proc finish_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
    puts "Stage $name: wrote $build_dir/$name.odb"
}
