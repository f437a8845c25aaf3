# The [frozen] table's exceptions for the energy floor ECO
# Not yet generated for a base run of this RTL. make eco-except RUN=NAME writes this file
# from the insertion of run NAME_eco (eco/insert.tcl, section Old cones). Until then the
# list is empty, and every cell that an ECO removes fails the placement item.

[frozen]
except = []
