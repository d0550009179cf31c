# New buffers and repair cells are not joined to VDD and VSS until the final
# report, so the supply rules stored with the grid are applied after each
# step that adds cells.
global_connect
