+skip_reset=core_rst_n
