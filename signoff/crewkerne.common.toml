# Sign-off settings of crewkerne shared by its revisions and releases

include = ["signoff/crewkerne.limits.toml", "signoff/crewkerne.settings.toml"]
