# Sign-off settings of release 1.1 of both revisions

design = "build/r11/src/design.json"
