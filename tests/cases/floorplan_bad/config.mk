# Floorplan settings that break the rules

export CORE_AREA = 10.08 11.34 2410.08 585.90
export MACRO_PLACE_HALO = 40 40
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
