include $(PROJECT_DIR)/flow/w64.mk

# The derivative's faster speed grade: the same RTL, outline, pins, macro
# placement and grid as the derivative (flow/w64.mk, whose settings all
# hold here), closed at 86 MHz in a build folder of its own. Only what
# differs from the derivative's settings stands here, by stage.
export FLOW_VARIANT = w64_86

# SYNTHESIS
export MRTX_CORE_PERIOD = 11.63


