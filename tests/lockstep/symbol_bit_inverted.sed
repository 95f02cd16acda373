s/\.c2p(core_sym_data\[0\])/.c2p(core_sym_data[0] ^ core_sym_valid)/
