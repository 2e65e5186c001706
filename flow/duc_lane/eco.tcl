# Lane edits before routing

# Guard every input port with a diode, because the top's wires to it cannot be seen here
add_edge_diodes edge_diode [port_diode_pins]
