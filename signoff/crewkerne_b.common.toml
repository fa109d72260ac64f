# Sign-off settings of crewkerne_b shared by its releases 1.0 to 1.3: those of
# revision A, and its own outline

include = ["signoff/crewkerne.common.toml", "signoff/crewkerne_b.outline.toml"]
