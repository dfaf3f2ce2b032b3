# Register arrays
# Map them to flip-flops as soon as they are read. The memory passes of
# synthesis would otherwise pack neighbouring words into wide ones, and the
# flip-flops of hidden[3] would be named hidden[1][7] to hidden[1][13].
memory_collect
memory_map

# Table lookups
# Expand them into multiplexers now. As ROMs they would absorb the stage_cycle
# registers that index them, so the netlist would register looked-up values
# that the RTL does not have. wreduce and peepopt turn the indexed
# part-selects into $bmux cells first.
wreduce
peepopt
bmuxmap
