# ------------------------------------------------------------------
# ogee_wpe_eco1.limits.toml : Ogee-WPE targets for ECO 1
# ------------------------------------------------------------------

# A metal-only change is held to the block's own limits
include = "signoff/ogee_wpe.limits.toml"
