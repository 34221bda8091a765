/^set_output_delay .* -min 0\.0 \$outputs$/d
