# Extraction for the views and timing models written from a routed level
# The layout tool's timing-mode extraction, which its views were first written with
VIEW_EXTRACT_ARGS = -for_timing
export VIEW_EXTRACT_ARGS
