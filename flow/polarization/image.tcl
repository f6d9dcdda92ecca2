read_db $::env(INPUT)
save_image -width 800 -display_option {Misc/Instances/* false} $::env(OUTPUT)
