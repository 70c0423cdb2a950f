# Router settings for every stage session
# Pins snapped to a track are reported one by one; the count is in the log anyway.
suppress_message PPL 70
