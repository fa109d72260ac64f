# Sign-off settings of crewkerne shared by its revisions and releases

include = ["signoff/crewkerne.limits.toml", "signoff/crewkerne.settings.toml", "signoff/crewkerne.crossings_1_0.toml"]
