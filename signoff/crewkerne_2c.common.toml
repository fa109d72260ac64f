# Sign-off settings of crewkerne_2c shared by its revisions

include = ["signoff/crewkerne_2c.limits.toml", "signoff/crewkerne.settings.toml", "signoff/crewkerne.crossings_1_4.toml"]
