# Functional constraints with one late ring port register
source constraints/mdc_func.sdc

# Find the register behind ring_in_valid
foreach register [get_fanout -from [get_ports ring_in_valid] -flat -endpoints_only -only_cells] {
    set clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"]
    if {[llength $clock_pin] == 1} {
        break
    }
}

# Give its clock wire 1 ns of delay
set clock_net [get_nets -of_objects $clock_pin]
set driver [get_pins -quiet -of_objects $clock_net -filter "direction == output"]
if {![llength $driver]} {
    set driver [get_ports -of_objects $clock_net]
}
set_assigned_delay -net -from $driver -to $clock_pin 1000
