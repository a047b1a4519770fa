include = "signoff/skardu_elf.limits.toml"
design = "design.json"
