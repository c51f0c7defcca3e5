# Register names through synthesis

# Map the register arrays to flops one word at a time
# Slang reads every unpacked array as a memory, and the memory passes in
# synthesis join neighbouring words into wide ones, so the flops would be
# named after the joined word rather than the array element.
yosys memory_collect
yosys memory_map

# Keep every flop, so that none is merged into an equal one
# A merged flop keeps only one of the names (the point bit under a cloned
# half select, the user flag that equals the status flag), and the RTL
# comparison then finds no partner for the other.
yosys setattr -set keep 1 t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce t:\$adff t:\$adffe t:\$aldff t:\$aldffe
