# clock wires are estimated as M5, which the tree's upper levels take, in
# place of the platform's value for a thin lower layer
set_wire_rc -clock -layer M5
