# Sign-off settings of crewkerne's release 1.4 levels, both revisions

include = ["signoff/crewkerne.limits.toml", "signoff/crewkerne.settings.toml", "signoff/crewkerne.crossings_1_4.toml"]
