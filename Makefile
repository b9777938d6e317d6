include flow/flow.mk
-include tests/unit/unit.mk
