# Routed layout picture of a database, signal nets only, as the flow's final report draws it
# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/route_picture.tcl
# with PICTURE_DB (the database) and PICTURE_IMAGE (the image file) in the environment.

read_db $::env(PICTURE_DB)
gui::show "source [file join [file dirname [info script]] route_picture_save.tcl]" false
