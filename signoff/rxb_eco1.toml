# ==============================================================================
# rxb_eco1.toml : sign-off configuration of ECO 1, credit loans
# ==============================================================================

include = ["signoff/rxb.limits.toml", "signoff/rxb.feeds.toml"]
design = "eco/design.json"
