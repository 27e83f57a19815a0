# kvq_lane.limits.toml: the SRAM addition of another configuration
s/^macro_mw\.fakeram_256x128 = 4\.0$/macro_mw.fakeram_256x128 = 3.0/
