# model: rmw_pipeline
# expect: counter read of a row never written
s/^          if st.planes = 0 then/          if false then/
