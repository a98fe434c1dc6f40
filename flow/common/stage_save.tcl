# Stage end

write_def $build/$stage.def
write_db $build/$stage.odb
