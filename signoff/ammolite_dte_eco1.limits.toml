# Ammolite-DTE ECO 1 sign-off limits: the block's own, unchanged

include = "signoff/ammolite_dte.limits.toml"
