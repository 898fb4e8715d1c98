# ==============================================================================
# ldpc_pool.toml : decoder pool top-level sign-off configuration
# ==============================================================================

include = ["signoff/ldpc_pool.limits.toml", "signoff/ldpc_pool.shared.toml"]
design  = "designs/ldpc_pool.json"
patience = 4

[files]
synth = "build/ldpc_pool/synth.v"
odb   = "build/ldpc_pool/final.odb"
gds   = "build/ldpc_pool/final.gds"

