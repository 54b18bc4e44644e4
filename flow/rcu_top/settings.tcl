# routing
set top_layer M7

# scan
set scan_chains 6
set scan_chain_limit 700
