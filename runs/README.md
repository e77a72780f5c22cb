# Runs

| run | commit | stage reached | WNS (ps) | TNS (ps) | hold (ps) | overflow | DRC | area (um2) | record |
|---|---|---|---|---|---|---|---|---|---|
