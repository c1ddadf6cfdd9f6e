# times in ps, capacitance in fF
# The timing views of the block are written from the functional constraints
# without the driving cell on the inputs, which the timing model would count
# into every arc. The level above sets its own drivers.
set views_without_drivers 1
source constraints/hondara_mtx.func.sdc
