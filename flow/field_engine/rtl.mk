FIELD_ENGINE_RTL = clock_gate.sv gated_register.sv node_search.sv \
                   sram_256x128.sv sram_64x256.sv rule_word.sv field_engine.sv
