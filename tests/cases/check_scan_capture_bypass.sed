# Selects the core reset synchronizer's bypass by scan_en instead of scan_mode,
# so shift still passes but in capture its scanned second flop drives the core
# reset.
/\.A0(\\u_core_reset\.sync_n )/,/;/s/\.S([^)]*)/.S(scan_en)/
