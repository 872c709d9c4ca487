# Known bad setting: signals allowed onto TopMetal2
export MAX_ROUTING_LAYER = TopMetal2
