# The tree builder copies a clock gate to each sink cluster that it drives only when asked
lappend cts_options -clone_clock_gates
