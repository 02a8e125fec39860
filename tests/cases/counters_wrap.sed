s/read_tiles <= read_sum | {32{read_carry}};/read_tiles <= read_sum;/
