# Finish of a top that an ECO then changes: the finish stage, its database and DEF kept as start_final

source flow/finish.tcl
file rename -force $build/final.odb $build/start_final.odb
file rename -force $build/final.def $build/start_final.def
puts "start_finish: saved $build/start_final.odb"
