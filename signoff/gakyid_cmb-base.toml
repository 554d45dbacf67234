# BASE REVISION
design = "design.json"
