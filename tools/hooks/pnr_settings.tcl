# Settings of the router's own, kept in the database from the floorplan on.

# Every port keeps a buffer of its own, which sign-off's electrical check asks for.
set_opt_config -keep_port_buffers 1
