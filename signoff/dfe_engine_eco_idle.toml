include = "signoff/dfe_engine_eco.toml"
name = "dfe_engine_eco-idle"

# receive phase of the first sample packet, before the first engine start at 103.2 us
[power]
from_ns = 10000
to_ns = 100000
