# Bad input for scripts/check_bank_slack.tcl, read after the func constraints
# Cutting every path that ends in bank 5 leaves it no request path, so the
# check must fail with "bank 5 has no request path".
set_false_path -to [get_cells {gen_bank[5].u_bank.*}]
