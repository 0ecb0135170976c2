# expect: outstanding request answered as stale
s/if !bridge_open | newer(r.session, bridge_session) then/if !bridge_open then/
s/elsif r.session = bridge_session then/elsif true then/
