source $::env(RULES_TCL)
puts "rules: one site of padding each side of [rules_padding] masters"
rules_clock_layers $::env(RULES_LEVEL)
