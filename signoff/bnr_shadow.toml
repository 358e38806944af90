# The shadow settings' crossing in the eight products with the busy hold
[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
reason = "shadow settings, held still by ring_busy from the update until two ring cycles after the request is withdrawn; any copy the core makes falls in that time, a copy after a core reset from the withdrawn request included, since the core sees the request fall within three core cycles; the active settings load the shadow only through clock gates enabled by copies that follow the synchronised request"
