# The shadow settings' crossing in releases 1.0 and 1.1, which have no busy hold
[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
reason = "shadow settings, held still by ring_busy from the update until the acknowledge returns; the active settings load them only through clock gates enabled by copies that follow the synchronised request. A core reset released within three core cycles of the request's withdrawal lets the core copy once more while ring_busy may be 0 (review item X2), which these releases keep"
