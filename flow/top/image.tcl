read_db $::env(INPUT_DB)

# Cells, fences and partitions without the supply straps, which would hide the spine.
save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions true} \
    $::env(IMAGE)
