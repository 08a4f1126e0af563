/^ sg13g2_sdfrbpq_2 \\u_output\.dac_valid\$_DFFE_PP_ /,/RESET_B/ s/\.RESET_B([^)]*)/.RESET_B(\\u_reset_sync.held_n )/
