# expect: request of an older session executed after a newer one
s/if !bridge_open | newer(r.session, bridge_session) then/if !bridge_open | r.session != bridge_session then/
